# The flow's timing against the sign-off's
#
# timing-compare-LEVEL: the routed layout (before the ECO) timed on the place-and-route tool's own extraction, as
# the flow timed it before its ECO stage, against the same layout on the parasitics that the sign-off extracts,
# 20 worst setup paths at slow and hold paths at fast, stage by stage
# signoff-compare-LEVEL: the ECO stage's figures of the final layout against a sign-off run (COMPARE_RUN)

COMPARE = $(BUILD)/compare
COMPARE_ENV = ROOT=$(ROOT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

.PHONY: timing-compare timing-compare-tile timing-compare-top signoff-compare-tile signoff-compare-top

timing-compare: timing-compare-tile timing-compare-top

# One level: LEVEL, its build folder, its parasitics folder, SRAM, constraints and extra environment
define timing_compare
	@mkdir -p $(COMPARE)
	@for corner in slow fast; do for source in router signoff; do \
		parasitics=$$([ $$source = router ] && echo router || echo $(3)/routed_$$corner.spef); \
		count=$$([ $$source = router ] && echo 200 || echo 20); \
		env $(COMPARE_ENV) MACROS=$(4) CMP_DB=$(2)/routed.odb CMP_CORNER=$$corner CMP_COUNT=$$count \
			CMP_SDC=$(5) CMP_PARASITICS=$$parasitics CMP_OUT=$(COMPARE)/$(1)_$${source}_$$corner $(6) \
			$(PNR) $(ROOT)/scripts/compare_timing.tcl > $(COMPARE)/$(1)_$${source}_$$corner.log 2>&1 || exit 1; \
		grep "^compare:" $(COMPARE)/$(1)_$${source}_$$corner.log | sed "s/^/$$source /"; \
	done; done
	$(ROOT)/scripts/compare_paths $(COMPARE)/$(1)_signoff_slow_setup.rpt $(COMPARE)/$(1)_router_slow_setup.rpt --names sign-off router
	$(ROOT)/scripts/compare_paths $(COMPARE)/$(1)_signoff_fast_hold.rpt $(COMPARE)/$(1)_router_fast_hold.rpt --names sign-off router
endef

timing-compare-tile: $(TILE_BUILD)/routed.odb $(foreach corner,slow fast,$(TILE_PARASITICS)/routed_$(corner).spef)
	$(call timing_compare,tile,$(TILE_BUILD),$(TILE_PARASITICS),$(TILE_SRAM),$(TILE_SDC),)

timing-compare-top: $(TOP_BUILD)/routed.odb $(foreach corner,slow fast,$(TOP_PARASITICS)/routed_$(corner).spef)
	$(call timing_compare,top,$(TOP_BUILD),$(TOP_PARASITICS),$(TOP_SRAM),$(TOP_SDC),CMP_TILE_LIB=$(TILE_VIEWS)/ctp_tile_$$corner.lib)

COMPARE_TILE_RUN ?= $(BUILD)/signoff/ctp_tile
COMPARE_TOP_RUN ?= $(BUILD)/signoff/ctp_top

signoff-compare-tile: $(TILE_BUILD)/reports/eco_final_func.txt
	$(ROOT)/scripts/compare_signoff $< $(COMPARE_TILE_RUN)/report.json

signoff-compare-top: $(TOP_BUILD)/reports/eco_final_func.txt
	$(ROOT)/scripts/compare_signoff $< $(COMPARE_TOP_RUN)/report.json
