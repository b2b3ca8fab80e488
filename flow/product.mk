# Products: the full block and its two-engine derivative, each with its own level names and build folders

PRODUCT ?= full
ifeq ($(PRODUCT),full)
TILE_NAME = ctp_tile
TOP_NAME = ctp_top
RTL_DEFINES =
else ifeq ($(PRODUCT),e2)
TILE_NAME = ctp_e2_tile
TOP_NAME = ctp_e2_top
RTL_DEFINES = CTP_E2 CTP_ENGINES_PER_TILE=2
else
$(error PRODUCT is full or e2, not $(PRODUCT))
endif
PRODUCTS = full e2
NAMES_ENV = TILE_NAME=$(TILE_NAME) TOP_NAME=$(TOP_NAME)
