# Netlist simulation, four-state run, latency and equivalence

VERIFY_BUILD ?= $(BUILD)/verify$(if $(filter-out full,$(PRODUCT)),_$(PRODUCT))
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS ?= $(SRAM_DIR)/verilog
VERIFY_ENV = SIM_RUN="$(SIM_RUN)" CELL_MODELS=$(CELL_MODELS) SRAM_MODELS=$(SRAM_MODELS) RTL_DEFINES="$(RTL_DEFINES)"

# Netlists: final (routed) by default, or synth while a level has not routed yet
NETLIST_STAGE ?= final
ifeq ($(NETLIST_STAGE),synth)
VERIFY_TOP_NETLIST ?= $(TOP_BUILD)/synth.v
VERIFY_TILE_NETLIST ?= $(TILE_BUILD)/synth/$(TILE_NAME).v
else
VERIFY_TOP_NETLIST ?= $(TOP_BUILD)/final.v
VERIFY_TILE_NETLIST ?= $(TILE_BUILD)/final.v
endif
VERIFY_NETLISTS = --top-netlist $(VERIFY_TOP_NETLIST) --tile-netlist $(VERIFY_TILE_NETLIST)

.PHONY: bench bench-simulator netlist-sim four-state four-state-broken summary-latency equiv equiv-tile equiv-top equiv-tile-broken

# Every testbench run on the RTL of PRODUCT, and with the full block the derivative's workload (finding R3)
bench:
	PRODUCT=$(PRODUCT) JOBS=$(THREADS) $(ROOT)/tb/run.sh

# Every testbench run on the RTL of PRODUCT in the simulator, at each seed
# Two runs at a time, because one run of the simulator keeps about two cores busy.
SEEDS ?= 1 2
SIM_JOBS ?= 2
BENCH_SIMULATOR_BUILD = $(VERIFY_BUILD)/bench_simulator$(if $(filter-out full,$(PRODUCT)),_$(PRODUCT))

bench-simulator:
	PRODUCT=$(PRODUCT) SEEDS="$(SEEDS)" JOBS=$(SIM_JOBS) BUILD_DIR=$(BENCH_SIMULATOR_BUILD) $(ROOT)/scripts/sim_all_runs

# Every testbench run on the netlists, in four states from unknown
netlist-sim:
	$(VERIFY_ENV) $(ROOT)/scripts/netlist_sim.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/netlist_$(NETLIST_STAGE)

# Run held clear, then set and cleared, with no unknown control output (finding R7)
four-state:
	$(VERIFY_ENV) $(ROOT)/scripts/four_state.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/four_state_$(NETLIST_STAGE)

# Show the four-state run failing on a copy whose sum_valid register never leaves its first state
BREAK_CELL = $(ROOT)/tests/cases/netlist/break_cell.py
four-state-broken:
	@mkdir -p $(VERIFY_BUILD)/four_state_broken
	python3 $(BREAK_CELL) hold $(VERIFY_TOP_NETLIST) $(VERIFY_BUILD)/four_state_broken/$(TOP_NAME).v '\u_summary.sum_valid$$_SDFF_PP0_'
	@if $(VERIFY_ENV) $(ROOT)/scripts/four_state.sh --top-netlist $(VERIFY_BUILD)/four_state_broken/$(TOP_NAME).v \
			--tile-netlist $(VERIFY_TILE_NETLIST) --build $(VERIFY_BUILD)/four_state_broken/run; then \
		echo "four_state: passed on the broken copy, so the check is FAILED"; exit 1; \
	fi
	@echo "four_state: failed on the broken copy as it must"

# Summary latency of the sustained workload on the netlists
summary-latency:
	$(VERIFY_ENV) $(ROOT)/scripts/netlist_sim.sh $(VERIFY_NETLISTS) \
		--build $(VERIFY_BUILD)/latency_$(NETLIST_STAGE) workload
	@grep "^FIGURE summary_latency_cycles" $(VERIFY_BUILD)/latency_$(NETLIST_STAGE)/workload.log

# Equivalence of the last netlist of each level with its RTL
EQUIV_BUILD ?= $(BUILD)/verify_equiv$(if $(filter-out full,$(PRODUCT)),_$(PRODUCT))
EQUIV_JOB = $(ROOT)/tools/equiv/write_job.sh
EQUIV_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_TILE_NETLIST ?= $(TILE_BUILD)/final.v
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/final.v
EQUIV_WALL_S ?= 3600
EQUIV_DEFINES = $(foreach define,$(RTL_DEFINES),-D $(define))

equiv: equiv-tile equiv-top

equiv-tile:
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top $(TILE_NAME) \
		--netlist $(EQUIV_TILE_NETLIST) --folder $(EQUIV_BUILD)/tile \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TILE_SRAM)_slow_1p08V_125C.lib" -- $(EQUIV_DEFINES) $(TILE_RTL)
	cd $$(readlink -f $(EQUIV_BUILD)/tile) && $(EQUIV_RUN) job.yaml

# The tiles are boxes here, compared at their pins, and proved at their own level
equiv-top:
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top $(TOP_NAME) \
		--netlist $(EQUIV_TOP_NETLIST) --folder $(EQUIV_BUILD)/top --box $(TILE_NAME) \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib" -- $(EQUIV_DEFINES) $(TOP_RTL)
	cd $$(readlink -f $(EQUIV_BUILD)/top) && $(EQUIV_RUN) job.yaml

# Show the proof failing on a copy of the tile with one NAND turned into a NOR
equiv-tile-broken:
	@mkdir -p $(EQUIV_BUILD)/tile_broken_netlist
	python3 $(BREAK_CELL) gate $(EQUIV_TILE_NETLIST) $(EQUIV_BUILD)/tile_broken_netlist/ctp_tile.v
	SYNTH="$(SYNTH)" THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_JOB) --top ctp_tile \
		--netlist $(EQUIV_BUILD)/tile_broken_netlist/ctp_tile.v --folder $(EQUIV_BUILD)/tile_broken \
		--libs "$(EQUIV_CELL_LIB) $(SRAM_DIR)/lib/$(TILE_SRAM)_slow_1p08V_125C.lib" -- $(TILE_RTL)
	@if cd $$(readlink -f $(EQUIV_BUILD)/tile_broken) && $(EQUIV_RUN) job.yaml > run.log 2>&1; then \
		tail -3 run.log; echo "equiv: the broken copy was proved equal, so the check is FAILED"; exit 1; \
	fi; \
	tail -3 run.log | cut -c1-300; echo "equiv: the broken copy was not proved equal, as it must not be"

# The unit testbenches on the RTL, each in Verilator and in the simulator, at 4 and 2 engines per tile
UNIT = $(ROOT)/tests/unit
UNIT_BUILD ?= $(BUILD)/unit

.PHONY: unit-tests unit-tests-mutants bist-faults

unit-tests: bist-faults
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(UNIT_BUILD)/ingest $(UNIT)/run_ingest.sh
	SIM_RUN="$(SIM_RUN)" ENGINES=2 BUILD_DIR=$(UNIT_BUILD)/ingest_e2 $(UNIT)/run_ingest.sh
	SIM_RUN="$(SIM_RUN)" BUILD=$(UNIT_BUILD)/back $(UNIT)/run_back.sh
	SIM_RUN="$(SIM_RUN)" ENGINES=2 BUILD=$(UNIT_BUILD)/back $(UNIT)/run_back.sh
	SIM_RUN="$(SIM_RUN)" BUILD=$(UNIT_BUILD)/engine $(UNIT)/run_engine.sh
	SIM_RUN="$(SIM_RUN)" ENGINES=2 BUILD=$(UNIT_BUILD)/engine $(UNIT)/run_engine.sh
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(UNIT_BUILD)/model $(UNIT)/run_model_selftest.sh --simulator
	SIM_RUN="$(SIM_RUN)" BUILD=$(UNIT_BUILD)/sram_wrapper $(UNIT)/run_sram_wrapper.sh

# The memory BIST on SRAM models with planted faults, and the SRAMs' functional pin checks, on the top of
# both products, each in Verilator and in the simulator; every case must give its own expected result
bist-faults:
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(UNIT_BUILD)/bist_model $(UNIT)/run_bist_model.sh
	SIM_RUN="$(SIM_RUN)" PRODUCT=full BUILD_DIR=$(UNIT_BUILD)/bist_full $(UNIT)/run_bist_top.sh
	SIM_RUN="$(SIM_RUN)" PRODUCT=e2 BUILD_DIR=$(UNIT_BUILD)/bist_e2 $(UNIT)/run_bist_top.sh

# The unit checks that kill the top-level bench's survivors of both products, each on its mutant, which must fail it
unit-tests-mutants:
	$(UNIT)/run_mutant.sh $(UNIT)/run_ingest.sh ctp_unpacker.sv $(UNIT)/mutants/unpacker_slot2_reset.sed \
		$(UNIT_BUILD)/mutant_unpacker
	$(UNIT)/run_mutant.sh $(UNIT)/run_back.sh ctp_cell_map.sv $(UNIT)/mutants/cell_map_bank1_cell19.sed \
		$(UNIT_BUILD)/mutant_cell_map
	$(UNIT)/run_mutant.sh $(UNIT)/run_back.sh ctp_cell_map.sv $(UNIT)/mutants/cell_map_entry_clock.sed \
		$(UNIT_BUILD)/mutant_entry_clock
	$(UNIT)/run_mutant.sh $(UNIT)/run_engine.sh ctp_fit_control.sv $(UNIT)/mutants/fit_read_stuck.sed \
		$(UNIT_BUILD)/mutant_fit_read
	$(UNIT)/run_mutant.sh $(UNIT)/run_engine.sh ctp_dot_product.sv $(UNIT)/mutants/dot_decide_reset.sed \
		$(UNIT_BUILD)/mutant_dot_decide
	ENGINES=2 $(UNIT)/run_mutant.sh $(UNIT)/run_ingest.sh ctp_feeder.sv $(UNIT)/mutants/feeder_window_used.sed \
		$(UNIT_BUILD)/mutant_feeder_window
	$(UNIT)/run_mutant.sh $(UNIT)/run_back.sh ctp_cell_map.sv $(UNIT)/mutants/cell_map_ring_clock.sed \
		$(UNIT_BUILD)/mutant_ring_clock
	ENGINES=2 $(UNIT)/run_mutant.sh $(UNIT)/run_engine.sh ctp_fit_control.sv $(UNIT)/mutants/fit_read_idle.sed \
		$(UNIT_BUILD)/mutant_fit_read_idle
	ENGINES=2 $(UNIT)/run_mutant.sh $(UNIT)/run_engine.sh ctp_fit_control.sv $(UNIT)/mutants/fit_read_start.sed \
		$(UNIT_BUILD)/mutant_fit_read_start
# The memory BIST's survivors on the march suite of the product where each survived, with the model compiled
# for a short build, and the wrapper's on the wrapper testbench
	PRODUCT=full FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_read_inverted_tile0.sed $(UNIT_BUILD)/mutant_bist_read_full
	PRODUCT=e2 FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_read_inverted_tile0.sed $(UNIT_BUILD)/mutant_bist_read_e2
	PRODUCT=full FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_single_read.sed $(UNIT_BUILD)/mutant_bist_single_full
	PRODUCT=e2 FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_single_read.sed $(UNIT_BUILD)/mutant_bist_single_e2
	PRODUCT=full FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_status3_element4.sed $(UNIT_BUILD)/mutant_bist_status3
	PRODUCT=full FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_bist.sv \
		$(UNIT)/mutants/bist_status2_cleared.sed $(UNIT_BUILD)/mutant_bist_status2
	PRODUCT=full FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_coef.sv \
		$(UNIT)/mutants/coef_even_zeros_pass.sed $(UNIT_BUILD)/mutant_coef_even_full
	PRODUCT=e2 FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_coef.sv \
		$(UNIT)/mutants/coef_even_zeros_pass.sed $(UNIT_BUILD)/mutant_coef_even_e2
	PRODUCT=e2 FAST_BUILD=1 SUITES=march $(UNIT)/run_mutant.sh $(UNIT)/run_bist_top.sh ctp_sram_coef.sv \
		$(UNIT)/mutants/coef_fail_never.sed $(UNIT_BUILD)/mutant_coef_fail_e2
	$(UNIT)/run_mutant.sh $(UNIT)/run_sram_wrapper.sh ctp_sram_coef.sv $(UNIT)/mutants/coef_capture_every_cycle.sed \
		$(UNIT_BUILD)/mutant_coef_capture
	$(UNIT)/run_mutant.sh $(UNIT)/run_sram_wrapper.sh ctp_sram_coef.sv $(UNIT)/mutants/coef_block_ignored.sed \
		$(UNIT_BUILD)/mutant_coef_block
