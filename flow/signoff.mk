# Sign-off of both levels and the hand-off views

HANDOFF ?= $(BUILD)/handoff

HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/ctp_top
HANDOFF_TOP_VIEWS = top-gds top-views

.PHONY: signoff signoff-tile signoff-top signoff-own check-topmetal2 check-topmetal2-cases handoff

# Rebuild both levels to GDS and judge them, then the own checks and the hand-off
signoff: signoff-tile signoff-top signoff-own handoff-checks

# SIGNOFF_FLAGS = --release applies the release bars
SIGNOFF_FLAGS ?=

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run $(ROOT)/signoff/ctp_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-gds
	$(SIGNOFF) run $(ROOT)/signoff/ctp_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Targets of the specification that the sign-off command does not measure
signoff-own: check-floorplan check-topmetal2 tile-scan-sim top-scan-sim four-state summary-latency top-flat-timing \
	top-flat-timing-late-scan-en four-state-broken equiv equiv-tile-broken unit-tests unit-tests-mutants \
	mutant-proofs mutant-proofs-broken scan-order-cases

# The hand-off views with their manifest and constraints, and their bad cases
.PHONY: handoff-checks
handoff-checks: handoff-cases handoff-sdc-check handoff-sdc-cases

check-topmetal2: tile-gds top-gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/ctp_tile/final.gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(TOP_BUILD)/final.gds

# Show the keep-out check failing on a strap drawn into a copy of the tile
check-topmetal2-cases: tile-gds
	@mkdir -p $(BUILD)/check_topmetal2
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/topmetal2/add_strap.py $(BUILD)/ctp_tile/final.gds $(BUILD)/check_topmetal2/strap.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/check_topmetal2/strap.gds

# Hand-off SDC files: the committed SDC with its port budgets written against the reference pin that the sign-off's
# sdc.tcl resolves on the final layout, so that they load without sdc.tcl. The sign-off runs give the parasitics.
HANDOFF_SDC ?= $(BUILD)/handoff_sdc
HANDOFF_TILE_RUN ?= $(BUILD)/signoff/ctp_tile
HANDOFF_SDC_THREADS = 4
HANDOFF_SDC_FILES = $(foreach level,ctp_tile ctp_top,$(foreach mode,func shift,$(HANDOFF_SDC)/$(level)_$(mode).sdc))
HANDOFF_SDC_SCRIPTS = $(ROOT)/scripts/handoff_sdc $(ROOT)/scripts/handoff_sdc.tcl $(ROOT)/flow/common/kit.tcl
HANDOFF_SDC_WRITE = THREADS=$(HANDOFF_SDC_THREADS) $(ROOT)/scripts/handoff_sdc
HANDOFF_SDC_CHECK = THREADS=$(HANDOFF_SDC_THREADS) $(ROOT)/scripts/handoff_sdc_check

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-cases

handoff-sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF_SDC)/ctp_tile_%.sdc: $(ROOT)/constraints/ctp_tile_%.sdc $(TILE_BUILD)/final.v $(HANDOFF_TILE_RUN)/report.json \
		$(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --level ctp_tile --netlist $(TILE_BUILD)/final.v --spef-dir $(HANDOFF_TILE_RUN)/parasitics \
		--sdc $< --macros $(TILE_SRAM) --out $@

$(HANDOFF_SDC)/ctp_top_%.sdc: $(ROOT)/constraints/ctp_top_%.sdc $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_RUN)/report.json \
		$(TILE_VIEWS)/ctp_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/ctp_tile_$(corner).lib) $(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --level ctp_top --netlist $(HANDOFF_TOP_BUILD)/final.v --spef-dir $(HANDOFF_TOP_RUN)/parasitics \
		--sdc $< --macros $(TOP_SRAM) --block ctp_tile=$(TILE_VIEWS) --out $@

# Time every level, mode and corner in a fresh session on the hand-off folder alone, against the sign-off runs
handoff-sdc-check: handoff
	$(HANDOFF_SDC_CHECK) --level ctp_tile --folder $(HANDOFF)/ctp_tile --report $(HANDOFF_TILE_RUN)/report.json \
		--macros $(TILE_SRAM) --logs $(HANDOFF_SDC)/check
	$(HANDOFF_SDC_CHECK) --level ctp_top --folder $(HANDOFF)/ctp_top --report $(HANDOFF_TOP_RUN)/report.json \
		--macros $(TOP_SRAM) --block ctp_tile=$(HANDOFF)/ctp_tile --logs $(HANDOFF_SDC)/check

# Show the check failing on the committed tile SDC, which sources sdc.tcl, and on a hand-off SDC whose reference
# is a register that sees clk 80 ps after the mean at fast
HANDOFF_SDC_CASES = $(HANDOFF_SDC)/cases
HANDOFF_SDC_LATE_PIN = g_engine[2].u_engine.u_dot_product.g_lane[0].u_multiplier.partial_high[4]$$_DFF_P_/CLK

handoff-sdc-cases: handoff
	@rm -rf $(HANDOFF_SDC_CASES)
	@for case in sourced late; do \
		mkdir -p $(HANDOFF_SDC_CASES)/$$case; \
		for file in ctp_tile.v $(foreach corner,$(HANDOFF_SPEF),ctp_tile_$(corner).spef); do \
			ln -s $(HANDOFF)/ctp_tile/$$file $(HANDOFF_SDC_CASES)/$$case/$$file; \
		done; \
	done
	cp $(ROOT)/constraints/ctp_tile_func.sdc $(HANDOFF_SDC_CASES)/sourced/ctp_tile_func.sdc
	sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$(HANDOFF_SDC_LATE_PIN)}]|' \
		$(HANDOFF)/ctp_tile/ctp_tile_func.sdc > $(HANDOFF_SDC_CASES)/late/ctp_tile_func.sdc
	! cmp -s $(HANDOFF)/ctp_tile/ctp_tile_func.sdc $(HANDOFF_SDC_CASES)/late/ctp_tile_func.sdc
	@status=0; $(HANDOFF_SDC_CHECK) --level ctp_tile --folder $(HANDOFF_SDC_CASES)/sourced --modes func --corners slow \
		--report $(HANDOFF_TILE_RUN)/report.json --macros $(TILE_SRAM) --logs $(HANDOFF_SDC_CASES)/sourced_logs \
		> $(HANDOFF_SDC_CASES)/sourced.txt || status=$$?; cat $(HANDOFF_SDC_CASES)/sourced.txt; \
	if [ $$status -eq 0 ] || ! grep -q "sources /opt/signoff/sdc.tcl" $(HANDOFF_SDC_CASES)/sourced.txt; then \
		echo "handoff_sdc_check: did not refuse the SDC that sources sdc.tcl, so the check is FAILED"; exit 1; \
	fi; echo "handoff_sdc_check: refused the SDC that sources sdc.tcl, as it must"
	@status=0; $(HANDOFF_SDC_CHECK) --level ctp_tile --folder $(HANDOFF_SDC_CASES)/late --modes func --corners fast \
		--report $(HANDOFF_TILE_RUN)/report.json --macros $(TILE_SRAM) --logs $(HANDOFF_SDC_CASES)/late_logs \
		> $(HANDOFF_SDC_CASES)/late.txt || status=$$?; cat $(HANDOFF_SDC_CASES)/late.txt; \
	if [ $$status -eq 0 ] || ! grep -q "ps, FAIL$$" $(HANDOFF_SDC_CASES)/late.txt; then \
		echo "handoff_sdc_check: passed the late reference pin, so the check is FAILED"; exit 1; \
	fi; echo "handoff_sdc_check: failed on the late reference pin, as it must"

# Hand-off views of both levels, with the parasitics of their sign-off runs
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: tile-gds tile-views $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)
	@for entry in ctp_tile=$(HANDOFF_TILE_RUN)=$(BUILD)/ctp_tile ctp_top=$(HANDOFF_TOP_RUN)=$(HANDOFF_TOP_BUILD); do \
		level=$${entry%%=*}; rest=$${entry#*=}; run=$${rest%%=*}; build=$${rest#*=}; out=$(HANDOFF)/$$level; \
		mkdir -p $$out; \
		cp $$build/final.gds $$out/$$level.gds; \
		cp $$build/final.v $$out/$$level.v; \
		cp $$build/views/$$level.lef $$out/; \
		for corner in $(HANDOFF_CORNERS); do cp $$build/views/$${level}_$$corner.lib $$out/; done; \
		for mode in func shift; do cp $(HANDOFF_SDC)/$${level}_$$mode.sdc $$out/; done; \
		for corner in $(HANDOFF_SPEF); do \
			spef=$$run/parasitics/$$corner.spef; \
			if [ ! -f $$spef ]; then echo "handoff: $$spef is missing, run the sign-off of $$level first"; exit 1; fi; \
			cp $$spef $$out/$${level}_$$corner.spef; \
		done; \
	done
	@$(ROOT)/scripts/scan_order --netlist $(BUILD)/ctp_tile/final.v > $(HANDOFF)/ctp_tile/ctp_tile_scan_chains.txt
	@$(ROOT)/scripts/scan_order --netlist $(HANDOFF_TOP_BUILD)/final.v --block ctp_tile=$(BUILD)/ctp_tile/final.v \
		> $(HANDOFF)/ctp_top/ctp_top_scan_chains.txt
	@$(ROOT)/scripts/handoff_manifest $(HANDOFF) \
		ctp_tile=$(HANDOFF_TILE_RUN)/report.json=$(BUILD)/ctp_tile/final.def \
		ctp_top=$(HANDOFF_TOP_RUN)/report.json=$(HANDOFF_TOP_BUILD)/final.def
	@ls -R $(HANDOFF)

# Show the manifest refusing a layout that the sign-off run did not judge (the tile's routed layout before its ECO)
.PHONY: handoff-cases
handoff-cases: handoff
	! $(ROOT)/scripts/handoff_manifest $(HANDOFF) \
		ctp_tile=$(BUILD)/signoff/ctp_tile/report.json=$(BUILD)/ctp_tile/routed.def

# Show the scan order failing on a copy of the tile's netlist whose scan_out[0] is cut from its chain
.PHONY: scan-order-cases
scan-order-cases: tile-gds
	@mkdir -p $(BUILD)/scan_order_cases
	sed 's/^\(\s*assign scan_out\[0\] = \).*;/\11'"'"'b0;/' $(BUILD)/ctp_tile/final.v > $(BUILD)/scan_order_cases/ctp_tile.v
	! cmp -s $(BUILD)/ctp_tile/final.v $(BUILD)/scan_order_cases/ctp_tile.v
	! $(ROOT)/scripts/scan_order --netlist $(BUILD)/scan_order_cases/ctp_tile.v > /dev/null
