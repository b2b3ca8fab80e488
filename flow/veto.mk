# Release 2.1: the veto's quiet condition as a metal-only ECO of release 2.0's final top, from its spare cells

VETO_BUILD ?= $(BUILD)/ctp_top_veto
VETO_TCL = $(ROOT)/flow/top/eco_veto.tcl
VETO_NETLIST = $(VETO_BUILD)/synth.v
VETO_ENV = $(TOP_ENV) TOP_BUILD=$(VETO_BUILD) ECO_START_DB=$(TOP_BUILD)/final.odb \
	ECO_START_CHAINS=$(TOP_BUILD)/place.log

.PHONY: top-veto top-veto-synth top-veto-wire top-veto-route top-veto-final top-veto-views top-veto-nets \
	top-veto-picture

top-veto: top-veto-views top-veto-nets top-veto-picture

# The current RTL with the change, synthesized as release 2.0's top was, for the equivalence of the ECO
top-veto-synth: $(VETO_NETLIST)
$(VETO_NETLIST): $(DESIGN_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	@$(STAGE) --name top-veto-synth --stamp $@.stamp --log $(VETO_BUILD)/synth.log \
		--inputs "$(sort $^ $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS))" --outputs "$@" -- \
		env $(TOP_SYNTH_ENV) SYNTH_FILES="$(DESIGN_TOP_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(VETO_BUILD)/synth \
		$(SYNTH) $(SYNTH_SCRIPT)
	@$(ROOT)/scripts/count_cells $(VETO_BUILD)/synth/cells.txt

# Join the spares on release 2.0's final database and clear the changed nets' wires. The start must be release
# 2.0's layout to the byte, as its hand-off manifest gives it.
TOP_RELEASE_DEF_SHA256 = 8400318dae17b910650c837405358eac0cd9deccfcd4e26ad2b2733f440e9708

.PHONY: top-release-check
top-release-check: $(TOP_BUILD)/final.def
	@echo "$(TOP_RELEASE_DEF_SHA256)  $<" | sha256sum --check --quiet || { \
		echo "top: $< is not release 2.0's final layout"; exit 1; }
	@echo "top: $< is release 2.0's final layout (sha256 $(TOP_RELEASE_DEF_SHA256))"

top-veto-wire: $(VETO_BUILD)/patched.def
$(VETO_BUILD)/patched.def: $(TOP_BUILD)/final.def $(VETO_TCL) $(TOP_COMMON) | top-release-check
	@$(STAGE) --name top-veto-wire --stamp $@.stamp --log $(VETO_BUILD)/wire.log \
		--inputs "$(TOP_BUILD)/final.odb $(TOP_BUILD)/place.log $^" \
		--outputs "$@ $(VETO_BUILD)/patched.odb $(VETO_BUILD)/changed_nets.txt $(VETO_BUILD)/reports/eco_plan.txt \
			$(VETO_BUILD)/reports/scan_chains.log" -- \
		env $(VETO_ENV) ECO_STEP=wire $(PNR) $(VETO_TCL)
	@grep "^wire: " $(VETO_BUILD)/wire.log

# Route the changed nets alone, every other wire held, and splice their routes into the patched layout
top-veto-route: $(VETO_BUILD)/spliced.def
$(VETO_BUILD)/routed_changes.def: $(VETO_BUILD)/patched.def $(ROOT)/flow/top/eco_veto_route.tcl $(TOP_COMMON)
	@$(STAGE) --name top-veto-route --stamp $@.stamp --log $(VETO_BUILD)/route.log \
		--inputs "$(VETO_BUILD)/changed_nets.txt $^" --outputs "$@" -- \
		env $(VETO_ENV) $(PNR) $(ROOT)/flow/top/eco_veto_route.tcl
	@grep "^route: " $(VETO_BUILD)/route.log

$(VETO_BUILD)/spliced.def: $(VETO_BUILD)/patched.def $(VETO_BUILD)/routed_changes.def $(ROOT)/scripts/splice_nets
	@$(STAGE) --name top-veto-splice --stamp $@.stamp --log $(VETO_BUILD)/splice.log \
		--inputs "$(VETO_BUILD)/changed_nets.txt $^" --outputs "$@" -- \
		$(ROOT)/scripts/splice_nets --layout $(VETO_BUILD)/patched.def --routes $(VETO_BUILD)/routed_changes.def \
		--nets $(VETO_BUILD)/changed_nets.txt --out $@
	@cat $(VETO_BUILD)/splice.log

# Check the spliced layout and write the final database, DEF and netlist
top-veto-final: $(VETO_BUILD)/final.def
$(VETO_BUILD)/final.def: $(VETO_BUILD)/spliced.def $(VETO_TCL) $(TOP_COMMON)
	@$(STAGE) --name top-veto-final --stamp $@.stamp --log $(VETO_BUILD)/final.log \
		--inputs "$^" --outputs "$@ $(VETO_BUILD)/final.odb $(VETO_BUILD)/final.v" -- \
		env $(VETO_ENV) ECO_STEP=final $(PNR) $(VETO_TCL)
	@grep "^final: " $(VETO_BUILD)/final.log

# Wire, load, slew and slack of every changed net on the final layout's own extraction
VETO_PARASITICS = $(foreach corner,slow typ fast,$(VETO_BUILD)/parasitics/final_$(corner).spef)
top-veto-nets: $(VETO_BUILD)/reports/eco_nets.txt
$(VETO_BUILD)/reports/eco_nets.txt: $(VETO_PARASITICS) $(VETO_BUILD)/final.def $(VETO_TCL) $(TOP_COMMON) \
		$(ROOT)/constraints/ctp_top_func.sdc $(ROOT)/constraints/ctp_top_shift.sdc
	@$(STAGE) --name top-veto-nets --stamp $@.stamp --log $(VETO_BUILD)/nets.log \
		--inputs "$(VETO_BUILD)/final.odb $(VETO_BUILD)/changed_nets.txt $^" --outputs "$@" -- \
		env $(VETO_ENV) ECO_STEP=nets $(PNR) $(VETO_TCL)
	@grep "^nets: " $(VETO_BUILD)/nets.log

# A picture of the changed nets over the cells, in the part of the spine that the change reaches (um)
VETO_PICTURE_AREA = 1250,120,1900,1400
top-veto-picture: $(VETO_BUILD)/eco.png
$(VETO_BUILD)/eco.png: $(VETO_BUILD)/final.def $(ROOT)/flow/top/eco_veto_picture.tcl $(TOP_TILE_LEF)
	@$(STAGE) --name top-veto-picture --stamp $@.stamp --log $(VETO_BUILD)/eco_picture.log \
		--inputs "$(VETO_BUILD)/changed_nets.txt $^" --outputs "$@" -- \
		env $(TOP_ENV) PICTURE_DEF=$< PICTURE_NETS=$(VETO_BUILD)/changed_nets.txt PICTURE_AREA=$(VETO_PICTURE_AREA) \
		PICTURE_WIDTH=500 PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(ROOT)/flow/top/eco_veto_picture.tcl
	@grep "^picture: " $(VETO_BUILD)/eco_picture.log

# GDS, views, parasitics and picture by the top's own rules, in the ECO's folder
$(eval $(call top_layout_views,$(VETO_BUILD)))
VETO_VIEWS = $(VETO_BUILD)/final.gds $(VETO_BUILD)/views/ctp_top.lef \
	$(foreach corner,slow typ fast,$(VETO_BUILD)/views/ctp_top_$(corner).lib) $(VETO_BUILD)/final.png
top-veto-views: $(VETO_VIEWS) $(VETO_NETLIST)

# Scan shift through every chain of the ECO's final netlist with the tiles' netlist, and the same test with one chain
# broken
TOP_SCAN_SIM = $(ROOT)/scripts/scan_shift --netlist $(VETO_BUILD)/final.v --chains $(VETO_BUILD)/reports/scan_chains.log \
	--macro $(TILE_BUILD)/final.v --macro-chains $(TILE_BUILD)/reports/scan_chains.txt \
	--bench $(ROOT)/tests/scan/ctp_top_scan_tb.v

.PHONY: top-scan-sim top-scan-sim-broken
top-scan-sim: $(VETO_BUILD)/final.def $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TOP_SCAN_SIM) --work $(VETO_BUILD)/scan_sim

top-scan-sim-broken: $(VETO_BUILD)/final.def $(TILE_BUILD)/final.v
	@$(SCAN_SIM_ENV) $(TOP_SCAN_SIM) --work $(VETO_BUILD)/scan_sim_broken --break --expect fail
