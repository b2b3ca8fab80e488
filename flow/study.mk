# Timing study of release 2.1's layouts at 6.000 ns

STUDY_BUILD ?= $(BUILD)/study
STUDY_RELEASE = 6ba9391
STUDY_PATHS ?= 3000
STUDY_MARGIN ?= 0.3
STUDY_SCRIPT = $(ROOT)/scripts/timing_study.tcl
STUDY_GROUPS = $(ROOT)/scripts/timing_groups
STUDY_ENV = ROOT=$(ROOT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_TCL=$(PNR_TCL) \
	STUDY_PATHS=$(STUDY_PATHS) STUDY_PORT_MARGIN=$(STUDY_MARGIN)

# Release 2.1's layouts: the tile, the ECO'd top and the sign-off runs of both, which flat timing reads
STUDY_TILE ?= $(BUILD)/ctp_tile
STUDY_TOP ?= $(BUILD)/ctp_top_veto
STUDY_TOP_RUN ?= $(BUILD)/signoff/ctp_top
STUDY_TILE_RUN ?= $(BUILD)/signoff/ctp_tile
STUDY_TILE_SHA256 = 9816d4043d35d96aa1ca55861cce2afe54a57bc8c1fa47b49e40f85d6466f2b3
STUDY_TOP_SHA256 = a1b42ab75f7845c11258c82d1197b51c5cad431f632bdb1548f826e030eb5e24

.PHONY: timing-study timing-study-broken

# Release 2.1's constraints as released (6.666) and with the func period alone at 6.0 ns (6.000). The copies are
# taken from the release commit, since constraints/ moves on to release 3.0.
$(STUDY_BUILD)/sdc/6.666/%.sdc:
	@mkdir -p $(dir $@)
	@git -C $(ROOT) show $(STUDY_RELEASE):constraints/$*.sdc > $@.part || { rm -f $@.part; \
		echo "study: commit $(STUDY_RELEASE) of release 2.1 is not in this checkout's history"; exit 1; }
	@mv $@.part $@

$(STUDY_BUILD)/sdc/6.000/%.sdc: $(STUDY_BUILD)/sdc/6.666/%.sdc
	@mkdir -p $(dir $@)
	@sed 's/^\(create_clock -name clk -period\) 6\.666 /\1 6.0 /' $< > $@.part
	@changed=$$(diff $< $@.part | grep -c '^>'); \
	if [ $$changed -ne $(if $(filter %_func,$*),1,0) ]; then \
		rm -f $@.part; echo "study: $* changed in $$changed lines, not in its func period alone"; exit 1; fi
	@mv $@.part $@
	@echo "study: $@ written"

.SECONDARY: $(foreach period,6.666 6.000,$(foreach level,tile top,$(foreach mode,func shift,\
	$(STUDY_BUILD)/sdc/$(period)/ctp_$(level)_$(mode).sdc)))

# Refuse layouts other than release 2.1's, such as a later build in the same folder
.PHONY: study-inputs
study-inputs:
	@printf '%s  %s\n' $(STUDY_TILE_SHA256) $(STUDY_TILE)/final.def $(STUDY_TILE_SHA256) $(STUDY_TILE_RUN)/layout/final.def \
		$(STUDY_TOP_SHA256) $(STUDY_TOP)/final.def $(STUDY_TOP_SHA256) $(STUDY_TOP_RUN)/layout/final.def | sha256sum --check --quiet || { \
		echo "study: a layout above is not release 2.1's"; exit 1; }

# Layouts and parasitics of each level at a corner
study_inputs_tile = $(STUDY_TILE)/final.odb $(STUDY_TILE)/parasitics/final_$(1).spef
study_inputs_top = $(STUDY_TOP)/final.odb $(STUDY_TOP)/parasitics/final_$(1).spef $(STUDY_TILE)/views/ctp_tile_$(1).lib
study_inputs_flat = $(STUDY_TOP_RUN)/layout/final.v $(STUDY_TILE_RUN)/layout/final.v \
	$(STUDY_TOP_RUN)/parasitics/$(2).spef $(STUDY_TILE_RUN)/parasitics/$(2).spef
study_env_tile = MACROS=$(TILE_SRAM) STUDY_DB=$(STUDY_TILE)/final.odb STUDY_SPEF=$(STUDY_TILE)/parasitics/final_$(1).spef
study_env_top = MACROS=$(TOP_SRAM) STUDY_DB=$(STUDY_TOP)/final.odb STUDY_SPEF=$(STUDY_TOP)/parasitics/final_$(1).spef \
	TILE_LIB=$(STUDY_TILE)/views/ctp_tile_slow.lib
study_env_flat = MACROS="$(TOP_SRAM) $(TILE_SRAM)" FLAT_TOP_RUN=$(STUDY_TOP_RUN) FLAT_TILE_RUN=$(STUDY_TILE_RUN)
study_sdc = $(STUDY_BUILD)/sdc/$(1)/ctp_$(if $(filter tile,$(2)),tile,top)_$(3).sdc
study_parasitics = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# One session: period, level, mode, corner. The layouts are read, never rebuilt, so they are no prerequisites;
# the stamp follows their content.
define study_session
$(STUDY_BUILD)/$(1)/$(2)/$(3)_$(4)_setup.txt: $(call study_sdc,$(1),$(2),$(3)) $(STUDY_SCRIPT) | study-inputs
	@$$(STAGE) --name study-$(1)-$(2)-$(3)-$(4) --stamp $$@.stamp --log $(STUDY_BUILD)/$(1)/$(2)/$(3)_$(4).log \
		--inputs "$$^ $(call study_inputs_$(2),$(4),$(call study_parasitics,$(4)))" --outputs "$$@" -- \
		env $(STUDY_ENV) $(call study_env_$(2),$(4)) STUDY_LEVEL=$(2) STUDY_MODE=$(3) STUDY_CORNER=$(4) \
		STUDY_SDC=$(call study_sdc,$(1),$(2),$(3)) STUDY_OUT=$(STUDY_BUILD)/$(1)/$(2)/$(3)_$(4) $(PNR) $(STUDY_SCRIPT)
	@grep "^study: " $(STUDY_BUILD)/$(1)/$(2)/$(3)_$(4).log
endef

STUDY_LISTS = $(foreach level,tile top flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(STUDY_BUILD)/6.000/$(level)/$(mode)_$(corner)_setup.txt)))
STUDY_RELEASED = $(foreach level,tile top flat,$(STUDY_BUILD)/6.666/$(level)/func_slow_setup.txt)
$(foreach level,tile top flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(eval $(call study_session,6.000,$(level),$(mode),$(corner))))))
$(foreach level,tile top flat,$(eval $(call study_session,6.666,$(level),func,slow)))

# The flow's own timing step on the same layouts and constraints, every corner, for comparison
STUDY_CORNERS = slow typ fast
$(STUDY_BUILD)/6.000/tile/flow_%.txt: $(STUDY_BUILD)/sdc/6.000/ctp_tile_%.sdc $(ROOT)/flow/tile/eco.tcl $(ROOT)/flow/common/eco.tcl \
		$(ROOT)/flow/tile/timing.tcl $(ROOT)/flow/tile/settings.tcl $(ROOT)/flow/common/kit.tcl | study-inputs
	@$(STAGE) --name study-flow-tile-$* --stamp $@.stamp --log $(STUDY_BUILD)/6.000/tile/flow_$*.log \
		--inputs "$^ $(STUDY_TILE)/final.odb $(foreach corner,$(STUDY_CORNERS),$(STUDY_TILE)/parasitics/final_$(corner).spef)" \
		--outputs "$@" -- \
		env ROOT=$(ROOT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_TCL=$(PNR_TCL) \
		MACROS=$(TILE_SRAM) TILE_BUILD=$(STUDY_TILE) ECO_STEP=report ECO_DB=$(STUDY_TILE)/final.odb ECO_FIGURES=$@ \
		ECO_SDC=$< ECO_SPEF=$(STUDY_TILE)/parasitics/final $(PNR) $(ROOT)/flow/tile/eco.tcl
	@sed "s/^/study: tile $* flow /" $@

$(STUDY_BUILD)/6.000/top/flow_%.txt: $(STUDY_BUILD)/sdc/6.000/ctp_top_%.sdc $(ROOT)/flow/top/eco.tcl $(ROOT)/flow/common/eco.tcl \
		$(ROOT)/flow/top/setup.tcl $(ROOT)/flow/common/kit.tcl | study-inputs
	@$(STAGE) --name study-flow-top-$* --stamp $@.stamp --log $(STUDY_BUILD)/6.000/top/flow_$*.log \
		--inputs "$^ $(STUDY_TOP)/final.odb $(foreach corner,$(STUDY_CORNERS),$(STUDY_TOP)/parasitics/final_$(corner).spef \
			$(STUDY_TILE)/views/ctp_tile_$(corner).lib)" \
		--outputs "$@" -- \
		env ROOT=$(ROOT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_TCL=$(PNR_TCL) \
		MACROS=$(TOP_SRAM) TOP_BUILD=$(STUDY_TOP) TOP_NETLIST=$(STUDY_TOP)/synth.v TILE_LEF=$(STUDY_TILE)/views/ctp_tile.lef \
		TILE_LIB=$(STUDY_TILE)/views/ctp_tile_slow.lib ECO_STEP=report ECO_DB=$(STUDY_TOP)/final.odb ECO_FIGURES=$@ \
		ECO_SDC=$< ECO_SPEF=$(STUDY_TOP)/parasitics/final $(PNR) $(ROOT)/flow/top/eco.tcl
	@sed "s/^/study: top $* flow /" $@

STUDY_FLOW = $(foreach level,tile top,$(foreach mode,func shift,$(STUDY_BUILD)/6.000/$(level)/flow_$(mode).txt))

# Group the failing endpoints of every list, and show the clock, SRAM and port tables
timing-study: $(STUDY_LISTS) $(STUDY_RELEASED) $(STUDY_FLOW) $(STUDY_GROUPS)
	@$(STUDY_GROUPS) $(STUDY_RELEASED) $(STUDY_LISTS) $(STUDY_LISTS:_setup.txt=_hold.txt) > $(STUDY_BUILD)/groups.txt
	@cat $(STUDY_BUILD)/groups.txt
	@for level in tile top flat; do for corner in slow fast; do \
		echo "study: $$level SRAMs at $$corner"; column -t -s "$$(printf '\t')" $(STUDY_BUILD)/6.000/$$level/func_$${corner}_srams.txt; \
	done; echo "study: $$level clock arrivals at slow"; column -t -s "$$(printf '\t')" $(STUDY_BUILD)/6.000/$$level/func_slow_clocks.txt; done
	@for period in 6.666 6.000; do \
		echo "study: tile port budgets from flat timing at $$period ns"; column -t -s "$$(printf '\t')" $(STUDY_BUILD)/$$period/flat/func_slow_ports.txt; \
	done

# Show the grouping failing on lists that it must refuse: an empty one, one with a row it can't read, one cut short
# of its failing endpoints, and one whose paths are missing
STUDY_BROKEN = $(STUDY_BUILD)/broken
timing-study-broken: $(STUDY_BUILD)/6.000/tile/func_slow_setup.txt $(STUDY_GROUPS)
	@rm -rf $(STUDY_BROKEN)
	@mkdir -p $(STUDY_BROKEN)
	@list=$(STUDY_BUILD)/6.000/tile/func_slow_setup; \
	: > $(STUDY_BROKEN)/empty_setup.txt; \
	sed '0,/ (VIOLATED)$$/s// (VIOLATED/' $$list.txt > $(STUDY_BROKEN)/unreadable_setup.txt; \
	head -n 20 $$list.txt > $(STUDY_BROKEN)/cut_setup.txt; \
	cp $$list.txt $(STUDY_BROKEN)/pathless_setup.txt; \
	for name in empty unreadable cut pathless; do \
		[ $$name = pathless ] || cp $$list.json $(STUDY_BROKEN)/$${name}_setup.json; \
		if $(STUDY_GROUPS) $(STUDY_BROKEN)/$${name}_setup.txt > $(STUDY_BROKEN)/$$name.log 2>&1; then \
			cat $(STUDY_BROKEN)/$$name.log; echo "study: the $$name list passed, so the grouping is FAILED"; exit 1; fi; \
		grep "^timing_groups: " $(STUDY_BROKEN)/$$name.log | head -1; \
	done; \
	echo "study: the grouping refused all four bad lists as it must"

# Tile port budgets of PRODUCT from the flat paths of its sign-off runs at slow, by the study's rule
PORT_BUDGETS = $(BUILD)/port_budgets/$(PRODUCT)
.PHONY: tile-port-budgets
tile-port-budgets:
	@mkdir -p $(PORT_BUDGETS)
	env $(STUDY_ENV) $(NAMES_ENV) MACROS="$(TOP_SRAM) $(TILE_SRAM)" FLAT_TOP_RUN=$(BUILD)/signoff/$(TOP_NAME) \
		FLAT_TILE_RUN=$(BUILD)/signoff/$(TILE_NAME) STUDY_LEVEL=flat STUDY_MODE=func STUDY_CORNER=slow \
		STUDY_SDC=$(ROOT)/constraints/$(TOP_NAME)_func.sdc STUDY_OUT=$(PORT_BUDGETS)/func_slow \
		$(PNR) $(STUDY_SCRIPT) > $(PORT_BUDGETS)/func_slow.log 2>&1 || { tail -5 $(PORT_BUDGETS)/func_slow.log; exit 1; }
	@grep "^study: " $(PORT_BUDGETS)/func_slow.log
	@column -t -s "$$(printf '\t')" $(PORT_BUDGETS)/func_slow_ports.txt
