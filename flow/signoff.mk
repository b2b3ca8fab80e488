# Sign-off of both levels and the hand-off views

HANDOFF ?= $(BUILD)/handoff

.PHONY: signoff signoff-tile signoff-top signoff-own check-topmetal2 check-topmetal2-cases handoff

# Rebuild both levels to GDS, then judge them
signoff: signoff-tile signoff-top signoff-own

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run $(ROOT)/signoff/ctp_tile.toml -j $(THREADS)

signoff-top: signoff-tile top-gds
	$(SIGNOFF) run $(ROOT)/signoff/ctp_top.toml -j $(THREADS)

# Targets of the specification that the sign-off command does not measure
signoff-own: check-floorplan check-topmetal2 tile-scan-sim top-scan-sim four-state summary-latency top-flat-timing equiv

check-topmetal2: tile-gds top-gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/ctp_tile/final.gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/ctp_top/final.gds

# Show the keep-out check failing on a strap drawn into a copy of the tile
check-topmetal2-cases: tile-gds
	@mkdir -p $(BUILD)/check_topmetal2
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/topmetal2/add_strap.py $(BUILD)/ctp_tile/final.gds $(BUILD)/check_topmetal2/strap.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(BUILD)/check_topmetal2/strap.gds
