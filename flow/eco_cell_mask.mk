# Release 1.1: cell mask ECO on release 1.0's final top

ECO_MASK ?= $(BUILD)/eco_cell_mask
ECO_MASK_SRC = $(ECO_MASK)/src
ECO_MASK_PATCHES = $(sort $(wildcard $(ROOT)/eco/cell_mask/*.patch))
ECO_MASK_FROZEN = $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.sv $(ROOT)/tb/* $(ROOT)/tests/unit/*.sv $(ROOT)/tests/unit/*.sh)

.PHONY: eco-cell-mask-src

# Copy the frozen sources and apply the patches in order; rtl/ and tb/ stay as released
eco-cell-mask-src: $(ECO_MASK_SRC)/applied.txt
$(ECO_MASK_SRC)/applied.txt: $(ECO_MASK_PATCHES) $(ECO_MASK_FROZEN)
	@rm -rf $(ECO_MASK_SRC)
	@mkdir -p $(ECO_MASK_SRC)/tests
	@cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(ECO_MASK_SRC)/
	@cp -r $(ROOT)/tests/unit $(ECO_MASK_SRC)/tests/
	@for patch in $(ECO_MASK_PATCHES); do \
		echo "eco: applying $$(basename $$patch)"; \
		patch -d $(ECO_MASK_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cd $(ECO_MASK_SRC) && find . -type f ! -name applied.txt | sort | xargs sha256sum > applied.txt

# Synthesis of the whole patched top, which equivalence compares the ECO's netlist with
ECO_MASK_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_MASK_SRC)/rtl/%,$(TOP_RTL)) $(ECO_MASK_SRC)/rtl/ctp_cell_mask.sv
ECO_MASK_SYNTH = $(ECO_MASK)/synth/ctp_top.v

.PHONY: eco-cell-mask-synth eco-cell-mask-join
eco-cell-mask-synth: $(ECO_MASK_SYNTH)
$(ECO_MASK_SYNTH): $(ECO_MASK_SRC)/applied.txt $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	@$(STAGE) --name eco-cell-mask-synth --stamp $@.stamp --log $(ECO_MASK)/synth.log \
		--inputs "$(sort $^ $(ECO_MASK_RTL) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS))" --outputs "$@" -- \
		env $(TOP_SYNTH_ENV) SYNTH_FILES="$(ECO_MASK_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_MASK)/synth \
		$(SYNTH) $(SYNTH_SCRIPT)
	@$(ROOT)/scripts/count_cells $(ECO_MASK)/synth/cells.txt

# Synthesis of the change's own logic: the patched mask registers with their joins to the frozen registers
ECO_MASK_JOIN_RTL = $(ECO_MASK_SRC)/rtl/ctp_pkg.sv $(ECO_MASK_SRC)/rtl/ctp_clock_gate.sv \
	$(ECO_MASK_SRC)/rtl/ctp_cell_mask.sv $(ROOT)/eco/cell_mask/join/ctp_cell_mask_join.sv
ECO_MASK_JOIN_SDC = $(ROOT)/eco/cell_mask/join/ctp_cell_mask_join.sdc
ECO_MASK_JOIN = $(ECO_MASK)/join/ctp_cell_mask_join.v
ECO_MASK_JOIN_ENV = SYNTH_TOP=ctp_cell_mask_join SYNTH_NETLIST=$(ECO_MASK_JOIN) SYNTH_REPORTS=$(ECO_MASK)/join \
	SYNTH_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEFS=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(ECO_MASK_JOIN_RTL)" SYNTH_SDC=$(ECO_MASK_JOIN_SDC) SYNTH_RESET=core_rst_n

eco-cell-mask-join: $(ECO_MASK_JOIN)
$(ECO_MASK_JOIN): $(ECO_MASK_SRC)/applied.txt $(ROOT)/eco/cell_mask/join/ctp_cell_mask_join.sv $(ECO_MASK_JOIN_SDC) $(SYNTH_SCRIPT)
	@$(STAGE) --name eco-cell-mask-join --stamp $@.stamp --log $(ECO_MASK)/join.log \
		--inputs "$(sort $^ $(ECO_MASK_JOIN_RTL))" --outputs "$@" -- env $(ECO_MASK_JOIN_ENV) $(SYNTH) $(SYNTH_SCRIPT)
	@$(ROOT)/scripts/count_cells $(ECO_MASK)/join/cells.txt

# Layout: the change's cells added to release 1.0's final top, then repair, final views and timing
ECO_MASK_TCL = $(ROOT)/flow/top/eco_cell_mask.tcl $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/scan_twins.tcl
ECO_MASK_ENV = $(TOP_ENV) ECO_OUT=$(ECO_MASK) ECO_START=$(TOP_BUILD)/final.odb ECO_NETLIST=$(ECO_MASK_JOIN) \
	ECO_START_CHAINS=$(TOP_BUILD)/place.log

.PHONY: eco-cell-mask-insert
eco-cell-mask-insert: $(ECO_MASK)/inserted.odb
$(ECO_MASK)/inserted.odb: $(TOP_BUILD)/final.def $(ECO_MASK_JOIN) $(ECO_MASK_TCL) $(TOP_SDC) $(TOP_COMMON)
	@$(STAGE) --name eco-cell-mask-insert --stamp $@.stamp --log $(ECO_MASK)/insert.log \
		--inputs "$(TOP_BUILD)/final.odb $(TOP_BUILD)/place.log $^" \
		--outputs "$@ $(ECO_MASK)/inserted.def $(ECO_MASK)/reports/scan_chains.log $(ECO_MASK)/reports/insert_kept.txt \
			$(ECO_MASK)/reports/insert_altered_nets.txt" -- \
		env $(ECO_MASK_ENV) ECO_STEP=insert $(PNR) $(ROOT)/flow/top/eco_cell_mask.tcl
	@grep "^insert: " $(ECO_MASK)/insert.log

# Parasitics of a layout of the ECO (inserted or final), as the sign-off extracts them
ECO_MASK_PARASITICS = $(ECO_MASK)/parasitics
.SECONDARY: $(foreach db,inserted repaired final,$(foreach corner,slow typ fast,$(ECO_MASK_PARASITICS)/$(db)_$(corner).spef))

$(ECO_MASK_PARASITICS)/%_slow.spef $(ECO_MASK_PARASITICS)/%_typ.spef $(ECO_MASK_PARASITICS)/%_fast.spef &: \
		$(ECO_MASK)/%.def $(ROOT)/flow/common/extract.tcl $(TOP_TILE_LEF)
	@$(STAGE) --name eco-cell-mask-extract-$* --stamp $(ECO_MASK_PARASITICS)/$*.stamp --log $(ECO_MASK_PARASITICS)/$*.log \
		--inputs "$^ $(TOP_LEFS)" --outputs "$(foreach corner,slow typ fast,$(ECO_MASK_PARASITICS)/$*_$(corner).spef)" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$< EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_OUT=$(ECO_MASK_PARASITICS)/$* \
		$(OPENROAD) -threads $(THREADS) $(ROOT)/flow/common/extract.tcl

# Repair on the inserted layout's parasitics and the changed nets routed again, then a second round on the
# repaired layout's own parasitics for what the first round's estimates missed
$(ECO_MASK)/repaired.odb: $(ECO_MASK)/inserted.odb $(foreach corner,slow typ fast,$(ECO_MASK_PARASITICS)/inserted_$(corner).spef) \
		$(ECO_MASK_TCL) $(TOP_SDC) $(TOP_COMMON)
	@$(STAGE) --name eco-cell-mask-repair --stamp $@.stamp --log $(ECO_MASK)/repair.log \
		--inputs "$^" --outputs "$@ $(ECO_MASK)/repaired.def $(ECO_MASK)/reports/repaired_changes.txt" -- \
		env $(ECO_MASK_ENV) ECO_STEP=repair ECO_FROM=inserted ECO_TO=repaired \
		ECO_SPEF=$(ECO_MASK_PARASITICS)/inserted $(PNR) $(ROOT)/flow/top/eco_cell_mask.tcl
	@cat $(ECO_MASK)/reports/repaired_changes.txt

$(ECO_MASK)/eco.odb: $(ECO_MASK)/repaired.odb $(foreach corner,slow typ fast,$(ECO_MASK_PARASITICS)/repaired_$(corner).spef) \
		$(ECO_MASK_TCL) $(TOP_SDC) $(TOP_COMMON)
	@$(STAGE) --name eco-cell-mask-repair-again --stamp $@.stamp --log $(ECO_MASK)/eco.log \
		--inputs "$^ $(ECO_MASK)/reports/repaired_changes.txt" --outputs "$@ $(ECO_MASK)/eco.def" -- \
		env $(ECO_MASK_ENV) ECO_STEP=repair ECO_FROM=repaired ECO_TO=eco ECO_EARLIER=$(ECO_MASK)/reports/repaired_changes.txt \
		ECO_SPEF=$(ECO_MASK_PARASITICS)/repaired $(PNR) $(ROOT)/flow/top/eco_cell_mask.tcl
	@cat $(ECO_MASK)/reports/eco_changes.txt

$(ECO_MASK)/final.def: $(ECO_MASK)/eco.odb $(ECO_MASK_TCL) $(TOP_SDC) $(TOP_COMMON)
	@$(STAGE) --name eco-cell-mask-final --stamp $@.stamp --log $(ECO_MASK)/final.log \
		--inputs "$^" --outputs "$@ $(ECO_MASK)/final.odb $(ECO_MASK)/final.v" -- \
		env $(ECO_MASK_ENV) ECO_STEP=final $(PNR) $(ROOT)/flow/top/eco_cell_mask.tcl
	@grep "^final: " $(ECO_MASK)/final.log

# Timing of the inserted and the final layout in each mode, and the stage's before-and-after table
ECO_MASK_REPORTS = $(foreach db,inserted final,$(foreach mode,func shift,$(ECO_MASK)/reports/eco_$(db)_$(mode).txt))
define eco_mask_report
$(ECO_MASK)/reports/eco_$(1)_$(2).txt: $(ECO_MASK)/$(1).odb $(ROOT)/constraints/ctp_top_$(2).sdc $(ECO_MASK_TCL) $(TOP_COMMON) \
		$(foreach corner,slow typ fast,$(ECO_MASK_PARASITICS)/$(1)_$(corner).spef)
	@$$(STAGE) --name eco-cell-mask-timing-$(1)-$(2) --stamp $$@.stamp --log $(ECO_MASK)/eco_$(1)_$(2).log \
		--inputs "$$^" --outputs "$$@" -- \
		env $$(ECO_MASK_ENV) ECO_STEP=report ECO_DB=$(ECO_MASK)/$(1).odb ECO_FIGURES=$$@ \
		ECO_SDC=$(ROOT)/constraints/ctp_top_$(2).sdc ECO_SPEF=$(ECO_MASK_PARASITICS)/$(1) $$(PNR) $(ROOT)/flow/top/eco_cell_mask.tcl
endef
$(foreach db,inserted final,$(foreach mode,func shift,$(eval $(call eco_mask_report,$(db),$(mode)))))
$(ECO_MASK)/final.odb: $(ECO_MASK)/final.def

$(ECO_MASK)/reports/eco_table.txt: $(ECO_MASK_REPORTS) $(ECO_MASK)/eco.odb $(ROOT)/scripts/eco_table
	@$(ROOT)/scripts/eco_table $(ECO_MASK)/reports inserted > $@
	@cat $@

# GDS of the ECO's top, with release 1.0's tile
$(ECO_MASK)/final.gds: $(ECO_MASK)/final.def $(ROOT)/flow/common/gds.py $(TOP_TILE_LEF) $(TOP_TILE_GDS)
	@$(STAGE) --name eco-cell-mask-gds --stamp $@.stamp --log $(ECO_MASK)/gds.log \
		--inputs "$^" --outputs "$@" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) GDS_TOP=ctp_top GDS_LEFS="$(TOP_GDS_LEFS)" GDS_LAYOUTS="$(TOP_GDS_LAYOUTS)" \
		GDS_DEF=$< GDS_OUT=$@ $(KLAYOUT_PYTHON) $(ROOT)/flow/common/gds.py
	@cat $(ECO_MASK)/gds.log

.PHONY: top-eco-cell-mask eco-cell-mask-layout
top-eco-cell-mask: $(ECO_MASK)/reports/eco_table.txt $(ECO_MASK)/final.gds
eco-cell-mask-layout: $(ECO_MASK)/final.def

# Equivalence of the ECO's final netlist with the patched RTL, the tiles compared at their pins
.PHONY: eco-cell-mask-equiv
eco-cell-mask-equiv: $(ECO_MASK)/final.def
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top ctp_top \
		--netlist $(ECO_MASK)/final.v --folder $(EQUIV_BUILD)/eco_cell_mask --box ctp_tile \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib" -- $(ECO_MASK_RTL)
	cd $$(readlink -f $(EQUIV_BUILD)/eco_cell_mask) && $(EQUIV_RUN) job.yaml

# Own checks of the ECO's top with release 1.0's tile. They read the ECO's layout files as they stand and never
# rebuild them, so run the layout first.
ECO_MASK_CHECKS ?= $(BUILD)/eco_cell_mask_checks
ECO_MASK_FLAT_RUN ?= $(BUILD)/signoff/ctp_top_cell_mask
ECO_MASK_MAKE = $(MAKE) --no-print-directory

.PHONY: eco-cell-mask-own eco-cell-mask-scan-sim eco-cell-mask-scan-sim-broken eco-cell-mask-summary-latency \
	eco-cell-mask-four-state eco-cell-mask-four-state-broken eco-cell-mask-flat-timing \
	eco-cell-mask-flat-timing-late-scan-en eco-cell-mask-check-floorplan eco-cell-mask-check-topmetal2

eco-cell-mask-own: eco-cell-mask-check-floorplan eco-cell-mask-check-topmetal2 eco-cell-mask-scan-sim \
	eco-cell-mask-four-state eco-cell-mask-summary-latency eco-cell-mask-flat-timing \
	eco-cell-mask-flat-timing-late-scan-en eco-cell-mask-four-state-broken eco-cell-mask-scan-sim-broken \
	eco-cell-mask-equiv eco-cell-mask-unit-tests eco-cell-mask-unit-tests-mutants

# The patched unit testbenches on the patched RTL, and the two that kill the top-level bench's survivors, each
# failing on its mutant
ECO_MASK_UNIT = $(ECO_MASK_SRC)/tests/unit
.PHONY: eco-cell-mask-unit-tests eco-cell-mask-unit-tests-mutants
eco-cell-mask-unit-tests: $(ECO_MASK_SRC)/applied.txt
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(ECO_MASK)/unit/ingest $(ECO_MASK_UNIT)/run_ingest.sh
	SIM_RUN="$(SIM_RUN)" BUILD=$(ECO_MASK)/unit/back $(ECO_MASK_UNIT)/run_back.sh
	SIM_RUN="$(SIM_RUN)" BUILD=$(ECO_MASK)/unit/engine $(ECO_MASK_UNIT)/run_engine.sh
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(ECO_MASK)/unit/model $(ECO_MASK_UNIT)/run_model_selftest.sh

eco-cell-mask-unit-tests-mutants: $(ECO_MASK_SRC)/applied.txt
	$(ECO_MASK_UNIT)/run_mutant.sh $(ECO_MASK_UNIT)/run_ingest.sh ctp_unpacker.sv \
		$(ECO_MASK_UNIT)/mutants/unpacker_slot2_reset.sed $(ECO_MASK)/unit/mutant_unpacker
	$(ECO_MASK_UNIT)/run_mutant.sh $(ECO_MASK_UNIT)/run_back.sh ctp_cell_map.sv \
		$(ECO_MASK_UNIT)/mutants/cell_map_bank1_cell19.sed $(ECO_MASK)/unit/mutant_cell_map

# Shift through every chain, with the chains that the ECO stitched
ECO_MASK_SCAN_SIM = $(ROOT)/scripts/scan_shift --netlist $(ECO_MASK)/final.v --chains $(ECO_MASK)/reports/scan_chains.log \
	--macro $(TILE_BUILD)/final.v --macro-chains $(TILE_BUILD)/reports/scan_chains.txt \
	--bench $(ROOT)/tests/scan/ctp_top_scan_tb.v

eco-cell-mask-scan-sim:
	@$(SCAN_SIM_ENV) $(ECO_MASK_SCAN_SIM) --work $(ECO_MASK_CHECKS)/scan_sim

eco-cell-mask-scan-sim-broken:
	@$(SCAN_SIM_ENV) $(ECO_MASK_SCAN_SIM) --work $(ECO_MASK_CHECKS)/scan_sim_broken --break --expect fail

# Four-state run and summary latency on the final netlist, with the patched package, model and bench
ECO_MASK_VERIFY = BENCH_SOURCES=$(ECO_MASK_SRC) $(ECO_MASK_MAKE) VERIFY_BUILD=$(ECO_MASK_CHECKS)/verify \
	NETLIST_STAGE=final VERIFY_TOP_NETLIST=$(ECO_MASK)/final.v

eco-cell-mask-four-state: $(ECO_MASK_SRC)/applied.txt
	@$(ECO_MASK_VERIFY) four-state

eco-cell-mask-four-state-broken: $(ECO_MASK_SRC)/applied.txt
	@$(ECO_MASK_VERIFY) four-state-broken

eco-cell-mask-summary-latency: $(ECO_MASK_SRC)/applied.txt
	@$(ECO_MASK_VERIFY) summary-latency

# Flat timing with the four tiles, from the netlists and parasitics of the ECO's sign-off run and the tile's
ECO_MASK_FLAT = $(ECO_MASK_MAKE) TOP_BUILD=$(ECO_MASK_CHECKS) TOP_FLAT_RUN=$(ECO_MASK_FLAT_RUN)

eco-cell-mask-flat-timing:
	@$(ECO_MASK_FLAT) top-flat-timing

eco-cell-mask-flat-timing-late-scan-en:
	@$(ECO_MASK_FLAT) top-flat-timing-late-scan-en

# Floorplan and scan check on the final layout, which the ECO has in place of a placed one
eco-cell-mask-check-floorplan:
	@$(ECO_MASK_MAKE) CHECK_TOP_DEF=$(ECO_MASK)/final.def check-floorplan-top

eco-cell-mask-check-topmetal2:
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/check_topmetal2.py $(ECO_MASK)/final.gds

# Views of the ECO's top for the hand-off: the abstract and one timing model per corner, each in a session of its own
ECO_MASK_VIEWS = $(ECO_MASK)/views
.PHONY: eco-cell-mask-views
eco-cell-mask-views: $(ECO_MASK_VIEWS)/ctp_top.lef $(foreach corner,slow typ fast,$(ECO_MASK_VIEWS)/ctp_top_$(corner).lib)

$(ECO_MASK_VIEWS)/ctp_top.lef: $(ECO_MASK)/final.def $(ROOT)/flow/top/views.tcl $(ROOT)/flow/common/views.tcl $(TOP_COMMON)
	@$(STAGE) --name eco-cell-mask-abstract --stamp $@.stamp --log $(ECO_MASK)/views_lef.log \
		--inputs "$^ $(ECO_MASK)/final.odb" --outputs "$@" -- \
		env $(TOP_ENV) TOP_BUILD=$(ECO_MASK) VIEW=lef $(PNR) $(ROOT)/flow/top/views.tcl

$(ECO_MASK_VIEWS)/ctp_top_%.lib: $(ECO_MASK)/final.def $(ECO_MASK_PARASITICS)/final_%.spef $(TOP_SDC) $(ROOT)/flow/top/views.tcl \
		$(ROOT)/flow/common/views.tcl $(TOP_COMMON) $(dir $(TOP_TILE_LIB))ctp_tile_%.lib
	@$(STAGE) --name eco-cell-mask-timing-$* --stamp $@.stamp --log $(ECO_MASK)/views_$*.log \
		--inputs "$^ $(ECO_MASK)/final.odb" --outputs "$@" -- \
		env $(TOP_ENV) TOP_BUILD=$(ECO_MASK) VIEW=$* $(PNR) $(ROOT)/flow/top/views.tcl

# Release 1.0's bench and model, unpatched, on the patched RTL: its config run reads 0x0B as an unmapped address
# and its midconfig run writes random words there, so those two fail by the change (runs/eco_cell_mask.rst)
.PHONY: eco-cell-mask-frozen-bench
eco-cell-mask-frozen-bench: $(ECO_MASK_SRC)/applied.txt
	@rm -rf $(ECO_MASK)/frozen_bench; mkdir -p $(ECO_MASK)/frozen_bench
	@cp -r $(ECO_MASK_SRC)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tools $(ECO_MASK)/frozen_bench/
	cd $(ECO_MASK)/frozen_bench && BUILD_DIR=$(ECO_MASK)/frozen_bench/out JOBS=$(THREADS) ./tb/run.sh

# Pictures: the ECO's final top as the README shows it, and the spine with the change's cells in red
.PHONY: eco-cell-mask-pictures
eco-cell-mask-pictures: $(ECO_MASK)/final.png $(ECO_MASK)/cells.png

$(ECO_MASK)/final.png: $(ECO_MASK)/final.def $(ROOT)/flow/top/picture.tcl $(TOP_TILE_LEF)
	@$(STAGE) --name eco-cell-mask-picture --stamp $@.stamp --log $(ECO_MASK)/picture.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) $(ROOT)/flow/top/picture.tcl
	@cat $(ECO_MASK)/picture.log

$(ECO_MASK)/cells.png: $(ECO_MASK)/final.def $(TOP_BUILD)/final.def $(ROOT)/flow/top/eco_picture.py
	@$(STAGE) --name eco-cell-mask-cells-picture --stamp $@.stamp --log $(ECO_MASK)/cells_picture.log \
		--inputs "$^" --outputs "$@" -- \
		env PICTURE_START_DEF=$(TOP_BUILD)/final.def PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=720 \
		$(KLAYOUT_PYTHON) $(ROOT)/flow/top/eco_picture.py
	@cat $(ECO_MASK)/cells_picture.log
