# Tile stages

TILE_BUILD ?= $(BUILD)/$(TILE_NAME)
TILE_VIEWS = $(TILE_BUILD)/views
TILE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist

# Sources, package first and the clock gate wrapper last
TILE_RTL = $(addprefix $(ROOT)/rtl/, \
	ctp_pkg.sv \
	ctp_tile.sv \
	ctp_fit_engine.sv \
	ctp_window_buffer.sv \
	ctp_sram_coef.sv \
	ctp_sram_bist.sv \
	ctp_dot_product.sv \
	ctp_multiplier.sv \
	ctp_bin_decision.sv \
	ctp_fit_control.sv \
	ctp_fit_result.sv \
	ctp_time_divider.sv \
	ctp_clock_gate.sv)
TILE_SDC = $(ROOT)/constraints/$(TILE_NAME)_func.sdc
TILE_NETLIST = $(TILE_BUILD)/synth/$(TILE_NAME).v

# Synthesis
TILE_SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(TILE_SRAM)_slow_1p08V_125C.lib
TILE_SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TILE_SRAM).lef
TILE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* \
	sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
TILE_SYNTH_ENV = SYNTH_TOP=$(TILE_NAME) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_NETLIST=$(TILE_NETLIST) SYNTH_REPORTS=$(TILE_BUILD)/synth \
	SYNTH_LIBS="$(TILE_SYNTH_LIBS)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEFS="$(TILE_SYNTH_LEFS)" SYNTH_DONT_USE="$(TILE_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_RESET=rst_n

# Layout
TILE_ENV = ROOT=$(ROOT) THREADS=$(THREADS) $(NAMES_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	MACROS=$(TILE_SRAM) TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) PNR_TCL=$(PNR_TCL)
TILE_COMMON = $(ROOT)/flow/common/kit.tcl $(PNR_TCL) $(ROOT)/flow/tile/settings.tcl $(ROOT)/flow/common/scan_twins.tcl
TILE_TIMING = $(ROOT)/flow/tile/timing.tcl $(ROOT)/flow/common/sram_clock.tcl
TILE_CORNERS = slow typ fast
TILE_FINAL = $(TILE_BUILD)/final.def $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.v
TILE_CHAINS = $(TILE_BUILD)/reports/scan_chains.txt

.PHONY: tile tile-synth tile-floorplan tile-scan tile-grid tile-place tile-cts tile-groute tile-route tile-eco tile-gds \
	tile-views tile-picture tile-layout-picture tile-scan-sim tile-scan-sim-broken clean-tile

tile: tile-gds tile-views tile-eco tile-picture tile-layout-picture

tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-grid: $(TILE_BUILD)/grid.odb
tile-place: $(TILE_BUILD)/placed.def
tile-cts: $(TILE_BUILD)/cts.odb
tile-groute: $(TILE_BUILD)/groute.odb
tile-route: $(TILE_BUILD)/routed.odb
tile-eco: $(TILE_BUILD)/reports/eco_table.txt
tile-gds: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)/$(TILE_NAME).lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/$(TILE_NAME)_$(corner).lib)
tile-picture: $(TILE_BUILD)/placed.png
tile-layout-picture: $(TILE_BUILD)/final.png

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT)
	@$(STAGE) --name tile-synth --stamp $@.stamp --log $(TILE_BUILD)/synth.log \
		--inputs "$^ $(TILE_SYNTH_LIBS)" --outputs "$@" -- \
		env $(TILE_SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)
	@$(ROOT)/scripts/count_cells $(TILE_BUILD)/synth/cells.txt

$(TILE_BUILD)/floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(ROOT)/flow/tile/floorplan.tcl \
		$(ROOT)/flow/tile/pins.tcl $(TILE_COMMON)
	@$(STAGE) --name tile-floorplan --stamp $@.stamp --log $(TILE_BUILD)/floorplan.log \
		--inputs "$^" --outputs "$@ $(TILE_BUILD)/floorplan.def" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/floorplan.tcl

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/floorplan.odb $(ROOT)/flow/tile/scan.tcl \
		$(ROOT)/flow/common/scan_swap.tcl $(TILE_COMMON)
	@$(STAGE) --name tile-scan --stamp $@.stamp --log $(TILE_BUILD)/scan.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/scan.tcl

$(TILE_BUILD)/grid.odb: $(TILE_BUILD)/scan.odb $(ROOT)/flow/tile/grid.tcl $(TILE_COMMON)
	@$(STAGE) --name tile-grid --stamp $@.stamp --log $(TILE_BUILD)/grid.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/grid.tcl

# Placement, with the scan chains stitched and their lengths listed for the top
$(TILE_BUILD)/placed.def $(TILE_CHAINS) &: $(TILE_BUILD)/grid.odb $(TILE_SDC) $(ROOT)/flow/tile/place.tcl \
		$(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/scan_port.tcl $(ROOT)/flow/common/spares.tcl \
		$(TILE_NETLIST) $(TILE_COMMON)
	@$(STAGE) --name tile-place --stamp $(TILE_BUILD)/placed.def.stamp --log $(TILE_BUILD)/place.log \
		--inputs "$^" --outputs "$(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.odb $(TILE_CHAINS)" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/place.tcl
	@cat $(TILE_BUILD)/reports/placed_summary.txt

# Clock tree, timing repair at both corners and legalization
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/placed.def $(TILE_SDC) $(ROOT)/flow/tile/cts.tcl $(TILE_TIMING) $(TILE_COMMON)
	@$(STAGE) --name tile-cts --stamp $@.stamp --log $(TILE_BUILD)/cts.log \
		--inputs "$^" --outputs "$@ $(TILE_BUILD)/cts.def" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/cts.tcl
	@cat $(TILE_BUILD)/reports/cts_summary.txt

# Global route, repair on its wires and antennas
$(TILE_BUILD)/groute.odb: $(TILE_BUILD)/cts.odb $(TILE_SDC) $(ROOT)/flow/tile/groute.tcl $(TILE_TIMING) $(TILE_COMMON)
	@$(STAGE) --name tile-groute --stamp $@.stamp --log $(TILE_BUILD)/groute.log \
		--inputs "$^" --outputs "$@ $(TILE_BUILD)/groute.def" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/groute.tcl
	@grep "GRT-9010\|GRT-9038\] Overflow:" $(TILE_BUILD)/groute.log | tail -2
	@cat $(TILE_BUILD)/reports/groute_summary.txt

# Fill and detailed route
$(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed.def &: $(TILE_BUILD)/groute.odb $(TILE_SDC) $(ROOT)/flow/tile/route.tcl \
		$(TILE_TIMING) $(TILE_COMMON)
	@$(STAGE) --name tile-route --stamp $(TILE_BUILD)/routed.odb.stamp --log $(TILE_BUILD)/route.log \
		--inputs "$^" --outputs "$(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed.def" -- \
		env $(TILE_ENV) $(PNR) $(ROOT)/flow/tile/route.tcl
	@cat $(TILE_BUILD)/reports/route_summary.txt

# ECO on the routed tile: parasitics as the sign-off extracts them, repair at every corner to the flow's margins,
# the changed nets routed again, and the tile extracted and timed again in both modes
TILE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TILE_SRAM).lef
TILE_ECO = $(ROOT)/flow/tile/eco.tcl $(ROOT)/flow/common/eco.tcl
TILE_PARASITICS = $(TILE_BUILD)/parasitics

# Keep every SPEF, also those that only a pattern names
.SECONDARY: $(foreach db,routed final,$(foreach corner,slow typ fast,$(TILE_PARASITICS)/$(db)_$(corner).spef))

$(TILE_PARASITICS)/%_slow.spef $(TILE_PARASITICS)/%_typ.spef $(TILE_PARASITICS)/%_fast.spef &: \
		$(TILE_BUILD)/%.def $(ROOT)/flow/common/extract.tcl
	@$(STAGE) --name tile-extract-$* --stamp $(TILE_PARASITICS)/$*.stamp --log $(TILE_PARASITICS)/$*.log \
		--inputs "$^ $(TILE_LEFS)" --outputs "$(foreach corner,slow typ fast,$(TILE_PARASITICS)/$*_$(corner).spef)" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$< EXTRACT_LEFS="$(TILE_LEFS)" EXTRACT_OUT=$(TILE_PARASITICS)/$* \
		$(OPENROAD) -threads $(THREADS) $(ROOT)/flow/common/extract.tcl

# The SRAM clock leads are held to their window first, each pass extracted as above
TILE_ECO_EXTRACT = ECO_EXTRACT="$(OPENROAD) -threads $(THREADS) $(ROOT)/flow/common/extract.tcl" EXTRACT_LEFS="$(TILE_LEFS)"
$(TILE_FINAL) &: $(TILE_BUILD)/routed.odb $(foreach corner,slow typ fast,$(TILE_PARASITICS)/routed_$(corner).spef) \
		$(TILE_SDC) $(TILE_ECO) $(TILE_TIMING) $(TILE_COMMON) $(ROOT)/flow/common/extract.tcl
	@$(STAGE) --name tile-eco --stamp $(TILE_BUILD)/final.def.stamp --log $(TILE_BUILD)/eco.log \
		--inputs "$^" --outputs "$(TILE_FINAL)" -- \
		env $(TILE_ENV) ECO_STEP=repair ECO_SPEF=$(TILE_PARASITICS)/routed $(TILE_ECO_EXTRACT) $(PNR) $(ROOT)/flow/tile/eco.tcl
	@cat $(TILE_BUILD)/reports/sram_leads.txt $(TILE_BUILD)/reports/eco_changes.txt

# SRAM clock leads of the final tile against their window, with both clock pins of each SRAM on one net. The same
# check must fail on a window of 0.20 to 0.25 ns, below every lead that the window of the settings admits, and on a
# copy whose first SRAM has its BIST clock pin on the clock port's net.
TILE_LEADS = env $(TILE_ENV) ECO_STEP=leads ECO_DB=$(TILE_BUILD)/final.odb ECO_SPEF=$(TILE_PARASITICS)/final SRAM_LEAD_WINDOW=
TILE_LEADS_INPUTS = $(TILE_FINAL) $(foreach corner,slow typ fast,$(TILE_PARASITICS)/final_$(corner).spef)
.PHONY: tile-sram-leads tile-sram-leads-broken
tile-eco tile-sram-leads: $(TILE_BUILD)/reports/sram_leads_final.txt
$(TILE_BUILD)/reports/sram_leads_final.txt: $(TILE_LEADS_INPUTS) $(TILE_ECO) $(TILE_TIMING) $(TILE_COMMON)
	@$(STAGE) --name tile-sram-leads --stamp $@.stamp --log $(TILE_BUILD)/sram_leads.log --inputs "$^" --outputs "$@" -- \
		$(TILE_LEADS) ECO_LEADS=$@ $(PNR) $(ROOT)/flow/tile/eco.tcl || { rm -f $@; exit 1; }
	@grep "^sram lead: " $(TILE_BUILD)/sram_leads.log

tile-sram-leads-broken: $(TILE_LEADS_INPUTS)
	@if $(TILE_LEADS) ECO_LEADS=$(TILE_BUILD)/reports/sram_leads_broken.txt SRAM_LEAD_WINDOW="0.20 0.25" \
			$(PNR) $(ROOT)/flow/tile/eco.tcl > $(TILE_BUILD)/sram_leads_broken.log 2>&1; then \
		grep "^sram lead: " $(TILE_BUILD)/sram_leads_broken.log; \
		echo "sram lead: passed on a window that no lead meets, so the check is FAILED"; exit 1; \
	fi; \
	grep "^sram lead: " $(TILE_BUILD)/sram_leads_broken.log; \
	grep -q "^sram lead: FAIL" $(TILE_BUILD)/sram_leads_broken.log; \
	echo "sram lead: failed on the narrowed window as it must"
	@mkdir -p $(TILE_BUILD)/sram_leads_cases
	@env $(TILE_ENV) CASE_DB=$(TILE_BUILD)/final.odb CASE_OUT=$(TILE_BUILD)/sram_leads_cases/bist_apart.odb \
		$(PNR) $(ROOT)/tests/cases/leads/bist_clock_apart.tcl > $(TILE_BUILD)/sram_leads_cases/bist_apart_case.log 2>&1 \
		|| { tail -5 $(TILE_BUILD)/sram_leads_cases/bist_apart_case.log; exit 1; }
	@grep "^case: " $(TILE_BUILD)/sram_leads_cases/bist_apart_case.log
	@if $(TILE_LEADS) ECO_DB=$(TILE_BUILD)/sram_leads_cases/bist_apart.odb ECO_LEADS=$(TILE_BUILD)/sram_leads_cases/bist_apart.txt \
			$(PNR) $(ROOT)/flow/tile/eco.tcl > $(TILE_BUILD)/sram_leads_cases/bist_apart.log 2>&1; then \
		grep "^sram lead: " $(TILE_BUILD)/sram_leads_cases/bist_apart.log; \
		echo "sram lead: passed with a BIST clock pin apart from A_CLK, so the check is FAILED"; exit 1; \
	fi; \
	grep "^sram lead: " $(TILE_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "^sram lead: FAIL" $(TILE_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "A_BIST_CLK off the net of A_CLK" $(TILE_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "A_BIST_CLK outside" $(TILE_BUILD)/sram_leads_cases/bist_apart.log; \
	echo "sram lead: failed on the BIST clock pin apart from A_CLK and outside the window as it must"

# Timing of one layout (routed or final) in one mode, on its parasitics
TILE_ECO_REPORTS = $(foreach db,routed final,$(foreach mode,func shift,$(TILE_BUILD)/reports/eco_$(db)_$(mode).txt))
$(TILE_ECO_REPORTS): $(TILE_BUILD)/reports/eco_%.txt: $(TILE_FINAL) $(TILE_ECO) $(TILE_COMMON) \
		$(foreach db,routed final,$(foreach corner,slow typ fast,$(TILE_PARASITICS)/$(db)_$(corner).spef))
	@$(STAGE) --name tile-eco-$* --stamp $@.stamp --log $(TILE_BUILD)/eco_$*.log \
		--inputs "$(TILE_BUILD)/$(word 1,$(subst _, ,$*)).odb $(ROOT)/constraints/$(TILE_NAME)_$(word 2,$(subst _, ,$*)).sdc $^" --outputs "$@" -- \
		env $(TILE_ENV) ECO_STEP=report ECO_DB=$(TILE_BUILD)/$(word 1,$(subst _, ,$*)).odb ECO_FIGURES=$@ \
		ECO_SDC=$(ROOT)/constraints/$(TILE_NAME)_$(word 2,$(subst _, ,$*)).sdc ECO_SPEF=$(TILE_PARASITICS)/$(word 1,$(subst _, ,$*)) \
		$(PNR) $(ROOT)/flow/tile/eco.tcl

$(TILE_BUILD)/reports/eco_table.txt: $(TILE_ECO_REPORTS) $(TILE_FINAL) $(ROOT)/scripts/eco_table
	@$(ROOT)/scripts/eco_table $(TILE_BUILD)/reports > $@
	@cat $@

# GDS, with the layouts of the kit's cells and of the SRAMs
TILE_GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TILE_SRAM).lef
TILE_GDS_LAYOUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TILE_SRAM).gds

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def $(ROOT)/flow/common/gds.py
	@$(STAGE) --name tile-gds --stamp $@.stamp --log $(TILE_BUILD)/gds.log \
		--inputs "$^" --outputs "$@" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) GDS_TOP=$(TILE_NAME) GDS_LEFS="$(TILE_GDS_LEFS)" GDS_LAYOUTS="$(TILE_GDS_LAYOUTS)" \
		GDS_DEF=$< GDS_OUT=$@ $(KLAYOUT_PYTHON) $(ROOT)/flow/common/gds.py
	@cat $(TILE_BUILD)/gds.log

# Views of the routed tile: the abstract and each corner's timing model in a session of its own
$(TILE_VIEWS)/$(TILE_NAME).lef: $(TILE_BUILD)/final.def $(ROOT)/flow/tile/views.tcl $(ROOT)/flow/common/views.tcl $(TILE_COMMON)
	@$(STAGE) --name tile-abstract --stamp $@.stamp --log $(TILE_BUILD)/views_lef.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TILE_ENV) VIEW=lef $(PNR) $(ROOT)/flow/tile/views.tcl

$(TILE_VIEWS)/$(TILE_NAME)_%.lib: $(TILE_BUILD)/final.def $(TILE_PARASITICS)/final_%.spef $(TILE_SDC) $(ROOT)/flow/tile/views.tcl $(ROOT)/flow/common/views.tcl $(TILE_COMMON)
	@$(STAGE) --name tile-timing-$* --stamp $@.stamp --log $(TILE_BUILD)/views_$*.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TILE_ENV) VIEW=$* $(PNR) $(ROOT)/flow/tile/views.tcl

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/placed.def $(ROOT)/flow/common/picture.tcl
	@$(STAGE) --name tile-picture --stamp $@.stamp --log $(TILE_BUILD)/picture.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TILE_ENV) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(ROOT)/flow/common/picture.tcl

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.gds $(ROOT)/flow/tile/picture.py
	@$(STAGE) --name tile-layout-picture --stamp $@.stamp --log $(TILE_BUILD)/layout_picture.log \
		--inputs "$^" --outputs "$@" -- \
		env PICTURE_GDS=$< PICTURE=$@ $(KLAYOUT_PYTHON) $(ROOT)/flow/tile/picture.py
	@cat $(TILE_BUILD)/layout_picture.log

# Scan shift through every chain of the final netlist, and the same test on a copy with one chain broken
SCAN_SIM_ENV = SIM_RUN="$(SIM_RUN) $(SIM_NO_SPECIFY) $(SIM_THREADS)" CELL_MODELS=$(CELL_MODELS) SRAM_MODELS=$(SRAM_MODELS)
SCAN_SIM_DEFINES = $(foreach define,$(RTL_DEFINES),--define $(define))
TILE_SCAN_SIM = $(ROOT)/scripts/scan_shift $(SCAN_SIM_DEFINES) --netlist $(TILE_BUILD)/final.v --chains $(TILE_CHAINS) \
	--bench $(ROOT)/tests/scan/ctp_tile_scan_tb.v

tile-scan-sim: $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TILE_SCAN_SIM) --work $(TILE_BUILD)/scan_sim

tile-scan-sim-broken: $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TILE_SCAN_SIM) --work $(TILE_BUILD)/scan_sim_broken --break --expect fail

clean-tile:
	rm -rf $(TILE_BUILD)
