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

timing-compare-tile: $(TILE_BUILD)/routed.odb $(foreach corner,slow fast,$(TILE_PARASITICS)/routed_$(corner).spef)
	@mkdir -p $(COMPARE)
	@for corner in slow fast; do for source in router signoff; do \
		parasitics=$$([ $$source = router ] && echo router || echo $(TILE_PARASITICS)/routed_$$corner.spef); \
		count=$$([ $$source = router ] && echo 200 || echo 20); \
		env $(COMPARE_ENV) MACROS=$(TILE_SRAM) CMP_DB=$(TILE_BUILD)/routed.odb CMP_CORNER=$$corner CMP_COUNT=$$count \
			CMP_SDC=$(TILE_SDC) CMP_PARASITICS=$$parasitics CMP_OUT=$(COMPARE)/tile_$${source}_$$corner \
			$(PNR) $(ROOT)/scripts/compare_timing.tcl > $(COMPARE)/tile_$${source}_$$corner.log 2>&1 || exit 1; \
		grep "^compare:" $(COMPARE)/tile_$${source}_$$corner.log | sed "s/^/$$source /"; \
	done; done
	$(ROOT)/scripts/compare_paths $(COMPARE)/tile_signoff_slow_setup.rpt $(COMPARE)/tile_router_slow_setup.rpt --names sign-off router
	$(ROOT)/scripts/compare_paths $(COMPARE)/tile_signoff_fast_hold.rpt $(COMPARE)/tile_router_fast_hold.rpt --names sign-off router

timing-compare-top: $(TOP_BUILD)/routed.odb $(foreach corner,slow fast,$(TOP_PARASITICS)/routed_$(corner).spef)
	@mkdir -p $(COMPARE)
	@for corner in slow fast; do for source in router signoff; do \
		parasitics=$$([ $$source = router ] && echo router || echo $(TOP_PARASITICS)/routed_$$corner.spef); \
		count=$$([ $$source = router ] && echo 200 || echo 20); \
		env $(COMPARE_ENV) MACROS=$(TOP_SRAM) CMP_DB=$(TOP_BUILD)/routed.odb CMP_CORNER=$$corner CMP_COUNT=$$count \
			CMP_SDC=$(TOP_SDC) CMP_PARASITICS=$$parasitics CMP_OUT=$(COMPARE)/top_$${source}_$$corner \
			CMP_TILE_LIB=$(TILE_VIEWS)/ctp_tile_$$corner.lib \
			$(PNR) $(ROOT)/scripts/compare_timing.tcl > $(COMPARE)/top_$${source}_$$corner.log 2>&1 || exit 1; \
		grep "^compare:" $(COMPARE)/top_$${source}_$$corner.log | sed "s/^/$$source /"; \
	done; done
	$(ROOT)/scripts/compare_paths $(COMPARE)/top_signoff_slow_setup.rpt $(COMPARE)/top_router_slow_setup.rpt --names sign-off router
	$(ROOT)/scripts/compare_paths $(COMPARE)/top_signoff_fast_hold.rpt $(COMPARE)/top_router_fast_hold.rpt --names sign-off router

COMPARE_TILE_RUN ?= $(BUILD)/signoff/ctp_tile
COMPARE_TOP_RUN ?= $(BUILD)/signoff/ctp_top

signoff-compare-tile: $(TILE_BUILD)/reports/eco_final_func.txt
	$(ROOT)/scripts/compare_signoff $< $(COMPARE_TILE_RUN)/report.json

signoff-compare-top: $(TOP_BUILD)/reports/eco_final_func.txt
	$(ROOT)/scripts/compare_signoff $< $(COMPARE_TOP_RUN)/report.json
