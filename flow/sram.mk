# SRAM paths by pin class

SRAM_PATHS_LEVEL ?= tile
SRAM_PATHS_BUILD = $(if $(filter top,$(SRAM_PATHS_LEVEL)),$(TOP_BUILD),$(TILE_BUILD))
SRAM_PATHS_DB ?= $(SRAM_PATHS_BUILD)/final.odb
SRAM_PATHS_SPEF ?= $(SRAM_PATHS_BUILD)/parasitics/final
SRAM_PATHS_SDC ?= $(if $(filter top,$(SRAM_PATHS_LEVEL)),$(TOP_SDC),$(TILE_SDC))
SRAM_PATHS_MACRO ?= $(if $(filter top,$(SRAM_PATHS_LEVEL)),$(TOP_SRAM),$(TILE_SRAM))
SRAM_PATHS_TILE_VIEWS ?= $(TILE_VIEWS)
SRAM_PATHS_NAME ?= $(SRAM_PATHS_LEVEL)
SRAM_PATHS = $(BUILD)/sram_paths
SRAM_PATHS_RUN = env ROOT=$(ROOT) THREADS=$(THREADS) $(NAMES_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_TCL=$(PNR_TCL) \
	SRAM_PATHS_LEVEL=$(SRAM_PATHS_LEVEL) SRAM_PATHS_DB=$(SRAM_PATHS_DB) SRAM_PATHS_SPEF=$(SRAM_PATHS_SPEF) \
	SRAM_PATHS_SDC=$(SRAM_PATHS_SDC) SRAM_PATHS_TILE_VIEWS=$(SRAM_PATHS_TILE_VIEWS)

.PHONY: sram-paths sram-paths-broken

# Time every SRAM of the level on its final layout. The layout is read and never rebuilt, so it is no prerequisite.
sram-paths:
	@mkdir -p $(SRAM_PATHS)
	@$(SRAM_PATHS_RUN) MACROS=$(SRAM_PATHS_MACRO) SRAM_PATHS_OUT=$(SRAM_PATHS)/$(SRAM_PATHS_NAME).txt \
		$(PNR) $(ROOT)/scripts/sram_paths.tcl > $(SRAM_PATHS)/$(SRAM_PATHS_NAME).log 2>&1; \
	status=$$?; grep "^sram_paths: " $(SRAM_PATHS)/$(SRAM_PATHS_NAME).log; \
	[ $$status -eq 0 ] && [ -s $(SRAM_PATHS)/$(SRAM_PATHS_NAME).txt ] || { echo "sram_paths: $(SRAM_PATHS_NAME) FAILED"; exit 1; }
	@column -t -s "$$(printf '\t')" $(SRAM_PATHS)/$(SRAM_PATHS_NAME).txt

# Show the script failing on a level timed with another level's SRAM master, on a top without the tile's views, and
# on a copy of the top whose first SRAM has its BIST clock pin on the clock port's net
sram-paths-broken:
	@mkdir -p $(SRAM_PATHS)/broken
	@$(SRAM_PATHS_RUN) CASE_DB=$(TOP_BUILD)/final.odb CASE_OUT=$(SRAM_PATHS)/broken/bist.odb \
		$(PNR) $(ROOT)/tests/cases/leads/bist_clock_apart.tcl > $(SRAM_PATHS)/broken/bist_case.log 2>&1 \
		|| { tail -5 $(SRAM_PATHS)/broken/bist_case.log; exit 1; }
	@for case in macro views bist; do \
		macro=$$([ $$case = macro ] && echo $(TILE_SRAM) || echo $(TOP_SRAM)); \
		views=$$([ $$case = views ] && echo $(SRAM_PATHS)/broken || echo $(TILE_VIEWS)); \
		db=$$([ $$case = bist ] && echo $(SRAM_PATHS)/broken/bist.odb || echo $(TOP_BUILD)/final.odb); \
		if $(SRAM_PATHS_RUN) SRAM_PATHS_LEVEL=top SRAM_PATHS_DB=$$db \
				SRAM_PATHS_SPEF=$(TOP_PARASITICS)/final SRAM_PATHS_SDC=$(TOP_SDC) SRAM_PATHS_TILE_VIEWS=$$views \
				MACROS=$$macro SRAM_PATHS_OUT=$(SRAM_PATHS)/broken/$$case.txt \
				$(PNR) $(ROOT)/scripts/sram_paths.tcl > $(SRAM_PATHS)/broken/$$case.log 2>&1; then \
			echo "sram_paths: passed with the $$case case, so the check is FAILED"; exit 1; fi; \
		[ ! -e $(SRAM_PATHS)/broken/$$case.txt ] || { echo "sram_paths: the $$case case left a table"; exit 1; }; \
		grep "^sram_paths: FAIL" $(SRAM_PATHS)/broken/$$case.log; \
	done
	@grep -q "^sram_paths: FAIL A_BIST_CLK of" $(SRAM_PATHS)/broken/bist.log
	@echo "sram_paths: failed on the three bad cases as it must"
