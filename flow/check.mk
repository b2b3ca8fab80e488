# Floorplan and scan checks

CHECK_BUILD ?= $(BUILD)/check_floorplan
CHECK_SCRIPT = $(ROOT)/scripts/check_floorplan.tcl
CHECK_TILE_DEF ?= $(TILE_BUILD)/placed.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/placed.def
CHECK_TILE_SPARES ?= $(TILE_BUILD)/reports/spares.txt
CHECK_TOP_SPARES ?= $(TOP_BUILD)/reports/spares.txt
CHECK_TILE_CHAINS ?= $(TILE_BUILD)/place.log
CHECK_TOP_CHAINS ?= $(TOP_BUILD)/place.log
CHECK_TILE_FINAL_DEF ?= $(TILE_BUILD)/final.def
CHECK_TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def

# The placed layouts as the flow left them, which these targets never rebuild
CHECK_TILE = env ROOT=$(ROOT) $(NAMES_ENV) MACROS=$(TILE_SRAM) CHECK_LEVEL=tile CHECK_DEF=$(CHECK_TILE_DEF) \
	CHECK_SPARES=$(CHECK_TILE_SPARES) CHECK_CHAINS=$(CHECK_TILE_CHAINS) $(OPENROAD) $(CHECK_SCRIPT)
CHECK_TOP = env ROOT=$(ROOT) $(NAMES_ENV) MACROS=$(TOP_SRAM) TILE_LEF=$(TOP_TILE_LEF) CHECK_LEVEL=top CHECK_DEF=$(CHECK_TOP_DEF) \
	CHECK_SPARES=$(CHECK_TOP_SPARES) CHECK_CHAINS=$(CHECK_TOP_CHAINS) $(OPENROAD) $(CHECK_SCRIPT)

# The final layouts, for cells left without loads
CHECK_TILE_FINAL = env ROOT=$(ROOT) $(NAMES_ENV) MACROS=$(TILE_SRAM) CHECK_LEVEL=tile CHECK_LAYOUT=final \
	CHECK_DEF=$(CHECK_TILE_FINAL_DEF) $(OPENROAD) $(CHECK_SCRIPT)
CHECK_TOP_FINAL = env ROOT=$(ROOT) $(NAMES_ENV) MACROS=$(TOP_SRAM) TILE_LEF=$(TOP_TILE_LEF) CHECK_LEVEL=top CHECK_LAYOUT=final \
	CHECK_DEF=$(CHECK_TOP_FINAL_DEF) $(OPENROAD) $(CHECK_SCRIPT)

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-cases

check-floorplan-tile:
	$(CHECK_TILE)
	$(CHECK_TILE_FINAL)

check-floorplan-top:
	$(CHECK_TOP)
	$(CHECK_TOP_FINAL)

# Run every check even when one fails
check-floorplan:
	@status=0; \
	$(CHECK_TILE) || status=1; \
	$(CHECK_TILE_FINAL) || status=1; \
	$(CHECK_TOP) || status=1; \
	$(CHECK_TOP_FINAL) || status=1; \
	exit $$status

# Bad inputs written from the placed layouts, or the final ones for cases named final_*, each of which must fail its
# check
check-floorplan-cases:
	env OPENROAD="$(OPENROAD)" ROOT=$(ROOT) $(NAMES_ENV) CHECK_BUILD=$(CHECK_BUILD) TILE_DEF=$(CHECK_TILE_DEF) \
		TOP_DEF=$(CHECK_TOP_DEF) TILE_FINAL_DEF=$(CHECK_TILE_FINAL_DEF) TOP_FINAL_DEF=$(CHECK_TOP_FINAL_DEF) \
		TILE_LEF=$(TOP_TILE_LEF) TILE_SRAM=$(TILE_SRAM) \
		TOP_SRAM=$(TOP_SRAM) TILE_SPARES=$(CHECK_TILE_SPARES) TOP_SPARES=$(CHECK_TOP_SPARES) \
		TILE_CHAINS=$(CHECK_TILE_CHAINS) TOP_CHAINS=$(CHECK_TOP_CHAINS) \
		$(ROOT)/tests/cases/floorplan/run_cases.sh
