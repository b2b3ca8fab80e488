# Sign-off of both levels and the hand-off views

HANDOFF ?= $(BUILD)/handoff

HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/$(TOP_NAME)
HANDOFF_TOP_VIEWS = top-gds top-views

.PHONY: signoff signoff-product signoff-tile signoff-top signoff-own signoff-own-product check-topmetal2 \
	check-topmetal2-cases handoff handoff-product

# Rebuild both products to GDS and judge each level, then the own checks, their bad cases and the hand-off
signoff:
	$(MAKE) PRODUCT=full signoff-product signoff-own
	$(MAKE) PRODUCT=e2 signoff-product
	$(MAKE) handoff handoff-cases handoff-sdc-cases

# Both levels of PRODUCT to GDS, the sign-off command on each, the own checks and the hand-off SDC check
signoff-product: signoff-tile signoff-top signoff-own-product handoff-sdc-check

# SIGNOFF_FLAGS = --release applies the release bars
SIGNOFF_FLAGS ?=

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run $(ROOT)/signoff/$(TILE_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-gds
	$(SIGNOFF) run $(ROOT)/signoff/$(TOP_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# A level's sign-off run, where the hand-off asks for one that is missing
$(BUILD)/signoff/$(TILE_NAME)/report.json:
	$(MAKE) --no-print-directory signoff-tile

$(BUILD)/signoff/$(TOP_NAME)/report.json:
	$(MAKE) --no-print-directory signoff-top

# Targets of the specification that the sign-off command does not measure, on the layouts of PRODUCT
signoff-own-product: check-floorplan check-topmetal2 tile-scan-sim top-scan-sim four-state summary-latency \
	top-flat-timing equiv

# The bad cases of those checks, the unit testbenches and the mutant proofs, which need one product only
signoff-own: top-flat-timing-late-scan-en four-state-broken equiv-tile-broken unit-tests unit-tests-mutants \
	mutant-proofs mutant-proofs-broken scan-order-cases check-floorplan-cases tile-sram-leads-broken top-sram-leads-broken

check-topmetal2: tile-gds top-gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(TILE_BUILD)/final.gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(TOP_BUILD)/final.gds

# Show the keep-out check failing on a strap drawn into a copy of the tile
check-topmetal2-cases: tile-gds
	@mkdir -p $(BUILD)/check_topmetal2
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/topmetal2/add_strap.py $(TILE_BUILD)/final.gds $(BUILD)/check_topmetal2/strap.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/check_topmetal2/strap.gds

# Hand-off SDC files: the committed SDC with its port budgets written against the reference pin that the sign-off's
# sdc.tcl resolves on the final layout, so that they load without sdc.tcl. The sign-off runs give the parasitics.
HANDOFF_SDC ?= $(BUILD)/handoff_sdc
HANDOFF_TILE_RUN ?= $(BUILD)/signoff/$(TILE_NAME)
HANDOFF_SDC_THREADS = 4
HANDOFF_SDC_FILES = $(foreach level,$(TILE_NAME) $(TOP_NAME),$(foreach mode,func shift,$(HANDOFF_SDC)/$(level)_$(mode).sdc))
HANDOFF_SDC_SCRIPTS = $(ROOT)/scripts/handoff_sdc $(ROOT)/scripts/handoff_sdc.tcl $(ROOT)/flow/common/kit.tcl
HANDOFF_SDC_WRITE = THREADS=$(HANDOFF_SDC_THREADS) $(ROOT)/scripts/handoff_sdc
HANDOFF_SDC_CHECK = THREADS=$(HANDOFF_SDC_THREADS) $(ROOT)/scripts/handoff_sdc_check

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-cases

handoff-sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF_SDC)/$(TILE_NAME)_%.sdc: $(ROOT)/constraints/$(TILE_NAME)_%.sdc $(TILE_BUILD)/final.v $(HANDOFF_TILE_RUN)/report.json \
		$(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --level $(TILE_NAME) --netlist $(TILE_BUILD)/final.v --spef-dir $(HANDOFF_TILE_RUN)/parasitics \
		--sdc $< --macros $(TILE_SRAM) --out $@

$(HANDOFF_SDC)/$(TOP_NAME)_%.sdc: $(ROOT)/constraints/$(TOP_NAME)_%.sdc $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_RUN)/report.json \
		$(TILE_VIEWS)/$(TILE_NAME).lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/$(TILE_NAME)_$(corner).lib) $(HANDOFF_SDC_SCRIPTS)
	$(HANDOFF_SDC_WRITE) --level $(TOP_NAME) --netlist $(HANDOFF_TOP_BUILD)/final.v --spef-dir $(HANDOFF_TOP_RUN)/parasitics \
		--sdc $< --macros $(TOP_SRAM) --block $(TILE_NAME)=$(TILE_VIEWS) --out $@

# Time every level, mode and corner in a fresh session on the hand-off folder alone, against the sign-off runs
handoff-sdc-check: handoff-product
	$(HANDOFF_SDC_CHECK) --level $(TILE_NAME) --folder $(HANDOFF)/$(TILE_NAME) --report $(HANDOFF_TILE_RUN)/report.json \
		--macros $(TILE_SRAM) --logs $(HANDOFF_SDC)/check_$(TILE_NAME)
	$(HANDOFF_SDC_CHECK) --level $(TOP_NAME) --folder $(HANDOFF)/$(TOP_NAME) --report $(HANDOFF_TOP_RUN)/report.json \
		--macros $(TOP_SRAM) --block $(TILE_NAME)=$(HANDOFF)/$(TILE_NAME) --logs $(HANDOFF_SDC)/check_$(TOP_NAME)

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

# Hand-off views of both levels of PRODUCT, each in a folder of its name
handoff-product: tile-gds tile-views $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF)/$(TILE_NAME) $(HANDOFF)/$(TOP_NAME)
	@for entry in $(TILE_NAME)=$(HANDOFF_TILE_RUN)=$(TILE_BUILD) $(TOP_NAME)=$(HANDOFF_TOP_RUN)=$(HANDOFF_TOP_BUILD); do \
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
	@$(ROOT)/scripts/scan_order --netlist $(TILE_BUILD)/final.v > $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME)_scan_chains.txt
	@$(ROOT)/scripts/scan_order --netlist $(HANDOFF_TOP_BUILD)/final.v --block $(TILE_NAME)=$(TILE_BUILD)/final.v \
		> $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME)_scan_chains.txt

# Hand-off views of both products, with one manifest
handoff:
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)
	@$(foreach product,$(PRODUCTS),$(MAKE) --no-print-directory PRODUCT=$(product) handoff-product &&) true
	@$(ROOT)/scripts/handoff_manifest $(HANDOFF) \
		$(foreach level,ctp_tile ctp_top ctp_e2_tile ctp_e2_top,$(level)=$(BUILD)/signoff/$(level)/report.json=$(BUILD)/$(level)/final.def)
	@ls -R $(HANDOFF)

# Show the manifest refusing a layout that the sign-off run did not judge (the tile's routed layout before its ECO)
.PHONY: handoff-cases
handoff-cases: handoff
	! $(ROOT)/scripts/handoff_manifest $(HANDOFF) \
		ctp_tile=$(BUILD)/signoff/ctp_tile/report.json=$(BUILD)/ctp_tile/routed.def

# Show the scan order failing on a copy of the tile's netlist whose scan_out[0] is cut from its chain, where an
# assign or the output buffer drives it
.PHONY: scan-order-cases
scan-order-cases: tile-gds
	@mkdir -p $(BUILD)/scan_order_cases
	sed -e 's/^\(\s*assign scan_out\[0\] = \).*;/\11'"'"'b0;/' -e 's/\.X(scan_out\[0\]));/.X(scan_out_0_cut));/' \
		$(BUILD)/ctp_tile/final.v > $(BUILD)/scan_order_cases/ctp_tile.v
	! cmp -s $(BUILD)/ctp_tile/final.v $(BUILD)/scan_order_cases/ctp_tile.v
	! $(ROOT)/scripts/scan_order --netlist $(BUILD)/scan_order_cases/ctp_tile.v > /dev/null
