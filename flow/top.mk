# Top stages

TOP_BUILD ?= $(BUILD)/$(TOP_NAME)
TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_TILE_LEF ?= $(TILE_VIEWS)/$(TILE_NAME).lef
TOP_TILE_LIB ?= $(TILE_VIEWS)/$(TILE_NAME)_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE_VIEWS)/$(TILE_NAME)_fast.lib
TOP_TILE_GDS ?= $(TILE_BUILD)/final.gds
TOP_TILE_CHAINS ?= $(TILE_CHAINS)
TOP_VIEWS = $(TOP_BUILD)/views

# Sources, package first; the tile stays in the list and is a black box by name
TOP_RTL = $(ROOT)/rtl/ctp_pkg.sv $(sort $(filter-out %/ctp_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)))
TOP_SDC = $(ROOT)/constraints/$(TOP_NAME)_func.sdc
TOP_NETLIST = $(TOP_BUILD)/synth.v

# Synthesis, with the tile's slow timing view
TOP_SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TOP_TILE_LIB)
TOP_SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(TOP_TILE_LEF)
TOP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* \
	sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
TOP_SYNTH_ENV = SYNTH_TOP=$(TOP_NAME) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_REPORTS=$(TOP_BUILD)/synth \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEFS="$(TOP_SYNTH_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_BLACKBOX=$(TILE_NAME) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_RESET=rst_n

# Layout
TOP_ENV = ROOT=$(ROOT) THREADS=$(THREADS) $(NAMES_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	MACROS=$(TOP_SRAM) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TILE_CHAINS=$(TOP_TILE_CHAINS) \
	PNR_TCL=$(PNR_TCL) $(if $(TOP_CTS_SKEW),TOP_CTS_SKEW=$(TOP_CTS_SKEW)) \
	$(if $(TOP_CTS_DIAMETER),TOP_CTS_DIAMETER=$(TOP_CTS_DIAMETER)) $(if $(TOP_CTS_LIFT),TOP_CTS_LIFT=$(TOP_CTS_LIFT))
TOP_TILE_TYP_LIB ?= $(TILE_VIEWS)/$(TILE_NAME)_typ.lib
TOP_COMMON = $(ROOT)/flow/common/kit.tcl $(PNR_TCL) $(ROOT)/flow/top/setup.tcl $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_TYP_LIB) \
	$(TOP_TILE_FAST_LIB)

.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-route top-droute top-eco top-final top-gds \
	top-views top-picture top-layout-picture top-synth-modules top-clock-tree top-tree-variants top-tree-variant clean-top

top: top-gds top-views top-eco top-picture top-layout-picture

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.def
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/groute.odb
top-droute: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/reports/eco_table.txt
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_VIEWS)/$(TOP_NAME).lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib)
top-picture: $(TOP_BUILD)/placed.png
top-layout-picture: $(TOP_BUILD)/final.png

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	@$(STAGE) --name top-synth --stamp $@.stamp --log $(TOP_BUILD)/synth.log \
		--inputs "$(sort $^ $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS))" --outputs "$@" -- \
		env $(TOP_SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)
	@$(ROOT)/scripts/count_cells $(TOP_BUILD)/synth/cells.txt

# The same synthesis with every module kept, for the cell count by module (reports only)
TOP_MODULES = $(TOP_BUILD)/synth_modules
top-synth-modules: $(TOP_MODULES)/modules.txt
$(TOP_MODULES)/modules.txt: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	@$(STAGE) --name top-synth-modules --stamp $@.stamp --log $(TOP_MODULES)/synth.log \
		--inputs "$(sort $^ $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS))" --outputs "$@" -- \
		env $(TOP_SYNTH_ENV) SYNTH_NETLIST=$(TOP_MODULES)/$(TOP_NAME).v SYNTH_REPORTS=$(TOP_MODULES) SYNTH_BY_MODULE=1 \
		$(SYNTH) $(SYNTH_SCRIPT)

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(ROOT)/flow/top/floorplan.tcl $(ROOT)/flow/top/settings.tcl \
		$(ROOT)/flow/top/pins.tcl $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/common/scan_twins.tcl \
		$(TOP_COMMON)
	@$(STAGE) --name top-floorplan --stamp $@.stamp --log $(TOP_BUILD)/floorplan.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/floorplan.def" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(ROOT)/flow/top/pdn.tcl $(TOP_COMMON)
	@$(STAGE) --name top-pdn --stamp $@.stamp --log $(TOP_BUILD)/pdn.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/pdn.def" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/pdn.tcl

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/pdn.odb $(ROOT)/flow/top/place.tcl $(ROOT)/flow/top/settings.tcl $(ROOT)/flow/top/scan.tcl \
		$(ROOT)/flow/common/scan_twins.tcl $(ROOT)/flow/common/scan_port.tcl $(ROOT)/flow/common/spares.tcl $(TOP_NETLIST) \
		$(TOP_TILE_CHAINS) $(TOP_COMMON)
	@$(STAGE) --name top-place --stamp $@.stamp --log $(TOP_BUILD)/place.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/placed.odb" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/place.tcl
	@grep "^place: \\|^spares: " $(TOP_BUILD)/place.log

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.def $(ROOT)/flow/top/cts.tcl $(ROOT)/flow/top/cts_lift.tcl \
		$(ROOT)/flow/common/sram_clock.tcl $(ROOT)/flow/top/settings.tcl $(TOP_COMMON)
	@$(STAGE) --name top-cts --stamp $@.stamp --log $(TOP_BUILD)/cts.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/cts.def" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/cts.tcl
	@grep "^cts: " $(TOP_BUILD)/cts.log

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(ROOT)/flow/top/route.tcl $(TOP_COMMON)
	@$(STAGE) --name top-route --stamp $@.stamp --log $(TOP_BUILD)/route.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/groute.def $(TOP_BUILD)/groute.guide" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/route.tcl
	@grep "^route: " $(TOP_BUILD)/route.log

$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def &: $(TOP_BUILD)/groute.odb $(ROOT)/flow/top/droute.tcl $(TOP_COMMON)
	@$(STAGE) --name top-droute --stamp $(TOP_BUILD)/routed.odb.stamp --log $(TOP_BUILD)/droute.log \
		--inputs "$^" --outputs "$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/droute.tcl
	@grep "^droute: " $(TOP_BUILD)/droute.log

# ECO on the routed top: parasitics as the sign-off extracts them, repair at every corner to the flow's margins
# and the changed nets routed again; fill follows, and the final layout is extracted and timed in both modes
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef \
	$(TOP_TILE_LEF)
TOP_ECO = $(ROOT)/flow/top/eco.tcl $(ROOT)/flow/common/eco.tcl
TOP_PARASITICS = $(TOP_BUILD)/parasitics

.SECONDARY: $(foreach db,routed final,$(foreach corner,slow typ fast,$(TOP_PARASITICS)/$(db)_$(corner).spef))

# Parasitics, GDS, abstract, timing views and picture of a final layout in a folder
define top_layout_views
$(1)/parasitics/%_slow.spef $(1)/parasitics/%_typ.spef $(1)/parasitics/%_fast.spef &: \
		$(1)/%.def $(ROOT)/flow/common/extract.tcl $(TOP_TILE_LEF)
	@$$(STAGE) --name top-extract-$$* --stamp $(1)/parasitics/$$*.stamp --log $(1)/parasitics/$$*.log \
		--inputs "$$^ $(TOP_LEFS)" --outputs "$$(foreach corner,slow typ fast,$(1)/parasitics/$$*_$$(corner).spef)" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$$< EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_OUT=$(1)/parasitics/$$* \
		$(OPENROAD) -threads $(THREADS) $(ROOT)/flow/common/extract.tcl

$(1)/final.gds: $(1)/final.def $(ROOT)/flow/common/gds.py $(TOP_TILE_LEF) $(TOP_TILE_GDS)
	@$$(STAGE) --name top-gds --stamp $$@.stamp --log $(1)/gds.log \
		--inputs "$$^" --outputs "$$@" -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) GDS_TOP=$(TOP_NAME) GDS_LEFS="$(TOP_GDS_LEFS)" GDS_LAYOUTS="$(TOP_GDS_LAYOUTS)" \
		GDS_DEF=$$< GDS_OUT=$$@ $(KLAYOUT_PYTHON) $(ROOT)/flow/common/gds.py
	@cat $(1)/gds.log

$(1)/views/$(TOP_NAME).lef: $(1)/final.def $(ROOT)/flow/top/views.tcl $(ROOT)/flow/common/views.tcl $(TOP_COMMON)
	@$$(STAGE) --name top-abstract --stamp $$@.stamp --log $(1)/views_lef.log \
		--inputs "$$^" --outputs "$$@" -- \
		env $(TOP_ENV) TOP_BUILD=$(1) VIEW=lef $(PNR) $(ROOT)/flow/top/views.tcl

$(1)/views/$(TOP_NAME)_%.lib: $(1)/final.def $(1)/parasitics/final_%.spef $(TOP_SDC) $(ROOT)/flow/top/views.tcl \
		$(ROOT)/flow/common/views.tcl $(TOP_COMMON) $(dir $(TOP_TILE_LIB))$(TILE_NAME)_%.lib
	@$$(STAGE) --name top-timing-$$* --stamp $$@.stamp --log $(1)/views_$$*.log \
		--inputs "$$^" --outputs "$$@" -- \
		env $(TOP_ENV) TOP_BUILD=$(1) VIEW=$$* $(PNR) $(ROOT)/flow/top/views.tcl

$(1)/final.png: $(1)/final.def $(ROOT)/flow/top/picture.tcl $(TOP_TILE_LEF)
	@$$(STAGE) --name top-layout-picture --stamp $$@.stamp --log $(1)/layout_picture.log \
		--inputs "$$^" --outputs "$$@" -- \
		env $(TOP_ENV) TOP_BUILD=$(1) PICTURE_DEF=$$< PICTURE=$$@ PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) $(ROOT)/flow/top/picture.tcl
	@cat $(1)/layout_picture.log
endef

TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef \
	$(TOP_TILE_LEF)
TOP_GDS_LAYOUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(TOP_TILE_GDS)
$(eval $(call top_layout_views,$(TOP_BUILD)))

# The SRAM clock leads are held to their window first, each pass extracted as above
TOP_ECO_SCRIPTS = $(ROOT)/flow/common/sram_clock.tcl $(ROOT)/flow/top/settings.tcl
TOP_ECO_EXTRACT = ECO_EXTRACT="$(OPENROAD) -threads $(THREADS) $(ROOT)/flow/common/extract.tcl" EXTRACT_LEFS="$(TOP_LEFS)"
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/routed.odb $(foreach corner,slow typ fast,$(TOP_PARASITICS)/routed_$(corner).spef) \
		$(TOP_SDC) $(TOP_ECO) $(TOP_ECO_SCRIPTS) $(TOP_COMMON) $(ROOT)/flow/common/extract.tcl
	@$(STAGE) --name top-eco --stamp $@.stamp --log $(TOP_BUILD)/eco.log \
		--inputs "$^" --outputs "$@ $(TOP_BUILD)/eco.def" -- \
		env $(TOP_ENV) ECO_STEP=repair ECO_SPEF=$(TOP_PARASITICS)/routed $(TOP_ECO_EXTRACT) $(PNR) $(ROOT)/flow/top/eco.tcl
	@cat $(TOP_BUILD)/reports/sram_leads.txt $(TOP_BUILD)/reports/eco_changes.txt

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/eco.odb $(ROOT)/flow/top/final.tcl $(TOP_COMMON)
	@$(STAGE) --name top-final --stamp $(TOP_BUILD)/final.def.stamp --log $(TOP_BUILD)/final.log \
		--inputs "$^" --outputs "$(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v" -- \
		env $(TOP_ENV) $(PNR) $(ROOT)/flow/top/final.tcl
	@grep "^final: " $(TOP_BUILD)/final.log

# Timing of one layout (routed or final) in one mode, on its parasitics
TOP_ECO_REPORTS = $(foreach db,routed final,$(foreach mode,func shift,$(TOP_BUILD)/reports/eco_$(db)_$(mode).txt))
$(TOP_ECO_REPORTS): $(TOP_BUILD)/reports/eco_%.txt: $(TOP_BUILD)/final.def $(TOP_ECO) $(TOP_COMMON) \
		$(foreach db,routed final,$(foreach corner,slow typ fast,$(TOP_PARASITICS)/$(db)_$(corner).spef))
	@$(STAGE) --name top-eco-$* --stamp $@.stamp --log $(TOP_BUILD)/eco_$*.log \
		--inputs "$(TOP_BUILD)/$(word 1,$(subst _, ,$*)).odb $(ROOT)/constraints/$(TOP_NAME)_$(word 2,$(subst _, ,$*)).sdc $^" --outputs "$@" -- \
		env $(TOP_ENV) ECO_STEP=report ECO_DB=$(TOP_BUILD)/$(word 1,$(subst _, ,$*)).odb ECO_FIGURES=$@ \
		ECO_SDC=$(ROOT)/constraints/$(TOP_NAME)_$(word 2,$(subst _, ,$*)).sdc ECO_SPEF=$(TOP_PARASITICS)/$(word 1,$(subst _, ,$*)) \
		$(PNR) $(ROOT)/flow/top/eco.tcl

$(TOP_BUILD)/reports/eco_table.txt: $(TOP_ECO_REPORTS) $(TOP_BUILD)/eco.odb $(ROOT)/scripts/eco_table
	@$(ROOT)/scripts/eco_table $(TOP_BUILD)/reports > $@
	@cat $@

# SRAM clock leads of the final top against their window, with both clock pins of each SRAM on one net. The same
# check must fail on a window of 0.20 to 0.25 ns, below every lead that the window of the settings admits, and on a
# copy whose first SRAM has its BIST clock pin on the clock port's net.
TOP_LEADS = env $(TOP_ENV) ECO_STEP=leads ECO_DB=$(TOP_BUILD)/final.odb ECO_SPEF=$(TOP_PARASITICS)/final SRAM_LEAD_WINDOW=
TOP_LEADS_INPUTS = $(TOP_BUILD)/final.def $(foreach corner,slow typ fast,$(TOP_PARASITICS)/final_$(corner).spef)
.PHONY: top-sram-leads top-sram-leads-broken
top-eco top-sram-leads: $(TOP_BUILD)/reports/sram_leads_final.txt
$(TOP_BUILD)/reports/sram_leads_final.txt: $(TOP_LEADS_INPUTS) $(TOP_ECO) $(TOP_ECO_SCRIPTS) $(TOP_COMMON)
	@$(STAGE) --name top-sram-leads --stamp $@.stamp --log $(TOP_BUILD)/sram_leads.log --inputs "$^" --outputs "$@" -- \
		$(TOP_LEADS) ECO_LEADS=$@ $(PNR) $(ROOT)/flow/top/eco.tcl || { rm -f $@; exit 1; }
	@grep "^sram lead: " $(TOP_BUILD)/sram_leads.log

top-sram-leads-broken: $(TOP_LEADS_INPUTS)
	@if $(TOP_LEADS) ECO_LEADS=$(TOP_BUILD)/reports/sram_leads_broken.txt SRAM_LEAD_WINDOW="0.20 0.25" \
			$(PNR) $(ROOT)/flow/top/eco.tcl > $(TOP_BUILD)/sram_leads_broken.log 2>&1; then \
		grep "^sram lead: " $(TOP_BUILD)/sram_leads_broken.log; \
		echo "sram lead: passed on a window that no lead meets, so the check is FAILED"; exit 1; \
	fi; \
	grep "^sram lead: " $(TOP_BUILD)/sram_leads_broken.log; \
	grep -q "^sram lead: FAIL" $(TOP_BUILD)/sram_leads_broken.log; \
	echo "sram lead: failed on the narrowed window as it must"
	@mkdir -p $(TOP_BUILD)/sram_leads_cases
	@env $(TOP_ENV) CASE_DB=$(TOP_BUILD)/final.odb CASE_OUT=$(TOP_BUILD)/sram_leads_cases/bist_apart.odb \
		$(PNR) $(ROOT)/tests/cases/leads/bist_clock_apart.tcl > $(TOP_BUILD)/sram_leads_cases/bist_apart_case.log 2>&1 \
		|| { tail -5 $(TOP_BUILD)/sram_leads_cases/bist_apart_case.log; exit 1; }
	@grep "^case: " $(TOP_BUILD)/sram_leads_cases/bist_apart_case.log
	@if $(TOP_LEADS) ECO_DB=$(TOP_BUILD)/sram_leads_cases/bist_apart.odb ECO_LEADS=$(TOP_BUILD)/sram_leads_cases/bist_apart.txt \
			$(PNR) $(ROOT)/flow/top/eco.tcl > $(TOP_BUILD)/sram_leads_cases/bist_apart.log 2>&1; then \
		grep "^sram lead: " $(TOP_BUILD)/sram_leads_cases/bist_apart.log; \
		echo "sram lead: passed with a BIST clock pin apart from A_CLK, so the check is FAILED"; exit 1; \
	fi; \
	grep "^sram lead: " $(TOP_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "^sram lead: FAIL" $(TOP_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "A_BIST_CLK off the net of A_CLK" $(TOP_BUILD)/sram_leads_cases/bist_apart.log; \
	grep -q "A_BIST_CLK outside" $(TOP_BUILD)/sram_leads_cases/bist_apart.log; \
	echo "sram lead: failed on the BIST clock pin apart from A_CLK and outside the window as it must"

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(ROOT)/flow/top/picture.tcl $(TOP_TILE_LEF)
	@$(STAGE) --name top-picture --stamp $@.stamp --log $(TOP_BUILD)/picture.log \
		--inputs "$^" --outputs "$@" -- \
		env $(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) $(ROOT)/flow/top/picture.tcl

clean-top:
	rm -rf $(TOP_BUILD)

# Flat timing of the top with its tiles, from the sign-off runs' netlists and parasitics
TOP_FLAT_RUN ?= $(BUILD)/signoff/$(TOP_NAME)
TILE_FLAT_RUN ?= $(BUILD)/signoff/$(TILE_NAME)
STA ?= sta -exit -no_init -no_splash -threads $(THREADS)

.PHONY: top-flat-timing
top-flat-timing:
	@mkdir -p $(TOP_BUILD)/flat; status=0; \
	for corner in slow fast; do \
		echo "flat: timing at the $$corner corner"; \
		env ROOT=$(ROOT) $(NAMES_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLAT_CORNER=$$corner \
			FLAT_TOP_RUN=$(TOP_FLAT_RUN) FLAT_TILE_RUN=$(TILE_FLAT_RUN) FLAT_REPORTS=$(TOP_BUILD)/flat \
			$(STA) $(ROOT)/scripts/flat_timing.tcl > $(TOP_BUILD)/flat/$$corner.log 2>&1 || status=1; \
		grep "^flat: " $(TOP_BUILD)/flat/$$corner.log; \
	done; \
	exit $$status

# Show the scan enable check failing on a scan_en that arrives late in the shift period
.PHONY: top-flat-timing-late-scan-en
top-flat-timing-late-scan-en:
	@mkdir -p $(TOP_BUILD)/flat_late_scan_en
	@if env ROOT=$(ROOT) $(NAMES_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLAT_CORNER=slow \
			FLAT_TOP_RUN=$(TOP_FLAT_RUN) FLAT_TILE_RUN=$(TILE_FLAT_RUN) FLAT_REPORTS=$(TOP_BUILD)/flat_late_scan_en \
			FLAT_EXTRA_SDC=$(ROOT)/tests/cases/flat/late_scan_en.sdc \
			$(STA) $(ROOT)/scripts/flat_timing.tcl > $(TOP_BUILD)/flat_late_scan_en/slow.log 2>&1; then \
		grep "^flat: " $(TOP_BUILD)/flat_late_scan_en/slow.log; \
		echo "flat: passed with a late scan_en, so the check is FAILED"; exit 1; \
	fi; \
	grep "^flat: " $(TOP_BUILD)/flat_late_scan_en/slow.log; \
	grep -q "^flat: scan_en does not meet the shift period" $(TOP_BUILD)/flat_late_scan_en/slow.log; \
	echo "flat: failed on the late scan_en as it must"

# Scan shift through every chain of the final netlist with the tiles' netlist, and the same test with one chain broken
TOP_SCAN_SIM = $(ROOT)/scripts/scan_shift $(SCAN_SIM_DEFINES) --netlist $(TOP_BUILD)/final.v --chains $(TOP_BUILD)/place.log \
	--macro $(TILE_BUILD)/final.v --macro-chains $(TILE_CHAINS) \
	--bench $(ROOT)/tests/scan/ctp_top_scan_tb.v

.PHONY: top-scan-sim top-scan-sim-broken
top-scan-sim: $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TOP_SCAN_SIM) --work $(TOP_BUILD)/scan_sim

top-scan-sim-broken: $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TOP_SCAN_SIM) --work $(TOP_BUILD)/scan_sim_broken --break --expect fail

# The routed clock tree at slow on the sign-off's parasitics: levels, arrivals, skew by kind and chains to chosen sinks
$(TOP_BUILD)/reports/clock_tree.txt: $(TOP_BUILD)/routed.odb $(TOP_PARASITICS)/routed_slow.spef $(ROOT)/scripts/clock_tree.tcl \
		$(ROOT)/scripts/capture_pins.tcl $(TOP_COMMON)
	@$(STAGE) --name top-clock-tree --stamp $@.stamp --log $(TOP_BUILD)/clock_tree.log --inputs "$^" --outputs "$@" -- \
		env $(TOP_ENV) TREE_DB=$< TREE_CORNER=slow TREE_SPEF=$(TOP_PARASITICS)/routed_slow.spef TREE_SDC=$(TOP_SDC) \
		TREE_TILE_LIB=$(TOP_TILE_LIB) TREE_OUT=$@ $(PNR) $(ROOT)/scripts/clock_tree.tcl
	@sed -n '/^tile:/,/^chain/p' $@ | grep -v "^chain\|^  "
	@sed -n '/^skew at/,/^  latest:/p' $@

top-clock-tree: $(TOP_BUILD)/reports/clock_tree.txt

# Clock tree variants on the same placement, each in a build folder of its own (runs/closure.rst)
TREE_VARIANTS = $(BUILD)/tree_variants
top-tree-variants: top-clock-tree
	@$(MAKE) --no-print-directory TOP_BUILD=$(TREE_VARIANTS)/skew10 TOP_CTS_SKEW=0.10 top-tree-variant
	@$(MAKE) --no-print-directory TOP_BUILD=$(TREE_VARIANTS)/diameter60 TOP_CTS_DIAMETER=60 top-tree-variant
	@$(MAKE) --no-print-directory TOP_BUILD=$(TREE_VARIANTS)/lift TOP_CTS_LIFT=1 top-tree-variant

top-tree-variant: $(TOP_BUILD)/reports/eco_routed_func.txt $(TOP_BUILD)/reports/clock_tree.txt
	@echo "$(notdir $(TOP_BUILD)): $$(head -1 $(TOP_BUILD)/reports/eco_routed_func.txt), $$(awk '/^COMPONENTS/{c=1} /^END COMPONENTS/{c=0} c && $$1=="-" && $$2 ~ /^clkbuf/ {n++} END {print n}' $(TOP_BUILD)/routed.def) clock cells"
