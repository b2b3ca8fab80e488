# Netlist simulation, four-state run, latency and equivalence

VERIFY_BUILD ?= $(BUILD)/verify
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS ?= $(SRAM_DIR)/verilog
VERIFY_ENV = SIM_RUN="$(SIM_RUN)" CELL_MODELS=$(CELL_MODELS) SRAM_MODELS=$(SRAM_MODELS)

# Netlists: final (routed) by default, or synth while a level has not routed yet
NETLIST_STAGE ?= final
ifeq ($(NETLIST_STAGE),synth)
VERIFY_TOP_NETLIST ?= $(TOP_BUILD)/synth.v
VERIFY_TILE_NETLIST ?= $(TILE_BUILD)/synth/ctp_tile.v
else
VERIFY_TOP_NETLIST ?= $(TOP_BUILD)/final.v
VERIFY_TILE_NETLIST ?= $(TILE_BUILD)/final.v
endif
VERIFY_NETLISTS = --top-netlist $(VERIFY_TOP_NETLIST) --tile-netlist $(VERIFY_TILE_NETLIST)

.PHONY: bench netlist-sim four-state summary-latency equiv equiv-tile equiv-top

# Every testbench run on the RTL, and the workload at 2 engines per tile (finding R3)
bench:
	JOBS=$(THREADS) $(ROOT)/tb/run.sh

# Every testbench run on the netlists, in four states from unknown
netlist-sim:
	$(VERIFY_ENV) $(ROOT)/scripts/netlist_sim.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/netlist_$(NETLIST_STAGE)

# Run held clear, then set and cleared, with no unknown control output (finding R7)
four-state:
	$(VERIFY_ENV) $(ROOT)/scripts/four_state.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/four_state_$(NETLIST_STAGE)

# Summary latency of the sustained workload on the netlists
summary-latency:
	$(VERIFY_ENV) $(ROOT)/scripts/netlist_sim.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/latency_$(NETLIST_STAGE) workload
	@grep "^FIGURE summary_latency_cycles" $(VERIFY_BUILD)/latency_$(NETLIST_STAGE)/workload.log

# Equivalence of the last netlist of each level with its RTL
EQUIV_BUILD ?= $(BUILD)/verify_equiv
EQUIV_JOB = $(ROOT)/tools/equiv/write_job.sh
EQUIV_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_TILE_NETLIST ?= $(TILE_BUILD)/final.v
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/final.v
EQUIV_WALL_S ?= 3600

equiv: equiv-tile equiv-top

equiv-tile:
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top ctp_tile \
		--netlist $(EQUIV_TILE_NETLIST) --folder $(EQUIV_BUILD)/tile \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TILE_SRAM)_slow_1p08V_125C.lib" -- $(TILE_RTL)
	cd $$(readlink -f $(EQUIV_BUILD)/tile) && $(EQUIV_RUN) job.yaml

# The tiles are boxes here, compared at their pins, and proved at their own level
equiv-top:
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top ctp_top \
		--netlist $(EQUIV_TOP_NETLIST) --folder $(EQUIV_BUILD)/top --box ctp_tile \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib" -- $(TOP_RTL)
	cd $$(readlink -f $(EQUIV_BUILD)/top) && $(EQUIV_RUN) job.yaml
