# Sign-off of both levels and the hand-off views

HANDOFF ?= $(BUILD)/handoff

.PHONY: signoff signoff-tile signoff-top signoff-own check-topmetal2 check-topmetal2-cases handoff

# Rebuild both levels to GDS, then judge them
signoff: signoff-tile signoff-top signoff-own

# SIGNOFF_FLAGS = --release applies the release bars
SIGNOFF_FLAGS ?=

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run $(ROOT)/signoff/ctp_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-gds
	$(SIGNOFF) run $(ROOT)/signoff/ctp_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Targets of the specification that the sign-off command does not measure
signoff-own: check-floorplan check-topmetal2 tile-scan-sim top-scan-sim four-state summary-latency top-flat-timing \
	top-flat-timing-late-scan-en four-state-broken equiv equiv-tile-broken unit-tests unit-tests-mutants \
	mutant-proofs mutant-proofs-broken handoff-cases scan-order-cases

check-topmetal2: tile-gds top-gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/ctp_tile/final.gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/ctp_top/final.gds

# Show the keep-out check failing on a strap drawn into a copy of the tile
check-topmetal2-cases: tile-gds
	@mkdir -p $(BUILD)/check_topmetal2
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/topmetal2/add_strap.py $(BUILD)/ctp_tile/final.gds $(BUILD)/check_topmetal2/strap.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/check_topmetal2/strap.gds

# Hand-off views of both levels, with the parasitics of their sign-off runs
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: tile-gds tile-views top-gds top-views
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)
	@for level in ctp_tile ctp_top; do \
		build=$(BUILD)/$$level; out=$(HANDOFF)/$$level; \
		mkdir -p $$out; \
		cp $$build/final.gds $$out/$$level.gds; \
		cp $$build/final.v $$out/$$level.v; \
		cp $$build/views/$$level.lef $$out/; \
		for corner in $(HANDOFF_CORNERS); do cp $$build/views/$${level}_$$corner.lib $$out/; done; \
		for mode in func shift; do cp $(ROOT)/constraints/$${level}_$$mode.sdc $$out/; done; \
		for corner in $(HANDOFF_SPEF); do \
			spef=$(BUILD)/signoff/$$level/parasitics/$$corner.spef; \
			if [ ! -f $$spef ]; then echo "handoff: $$spef is missing, run the sign-off of $$level first"; exit 1; fi; \
			cp $$spef $$out/$${level}_$$corner.spef; \
		done; \
	done
	@$(ROOT)/scripts/scan_order --netlist $(BUILD)/ctp_tile/final.v > $(HANDOFF)/ctp_tile/ctp_tile_scan_chains.txt
	@$(ROOT)/scripts/scan_order --netlist $(BUILD)/ctp_top/final.v --block ctp_tile=$(BUILD)/ctp_tile/final.v \
		> $(HANDOFF)/ctp_top/ctp_top_scan_chains.txt
	@$(ROOT)/scripts/handoff_manifest $(HANDOFF) \
		ctp_tile=$(BUILD)/signoff/ctp_tile/report.json=$(BUILD)/ctp_tile/final.def \
		ctp_top=$(BUILD)/signoff/ctp_top/report.json=$(BUILD)/ctp_top/final.def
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
