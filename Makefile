# ulexite-ctp build

ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
include $(ROOT)/flow/product.mk
include $(ROOT)/tools/tools.mk

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= $(ROOT)/build

# Python with KLayout's module, for the GDS merge and layout pictures
KLAYOUT_PYTHON ?= python3

STAGE = $(ROOT)/scripts/run_stage

.PHONY: all help
all: tile top

help:
	@echo "PRODUCT=full|e2      the full block (default) or the two-engine derivative, for every target below"
	@echo "make tile            tile from synthesis to GDS, views and pictures"
	@echo "make tile-STAGE      one tile stage: synth floorplan scan grid place cts groute route eco gds"
	@echo "                     views picture layout-picture scan-sim scan-sim-broken"
	@echo "make top             top level from synthesis to GDS and pictures"
	@echo "make top-STAGE       one top stage: synth floorplan pdn place cts route droute eco final gds picture"
	@echo "                     layout-picture flat-timing scan-sim scan-sim-broken"
	@echo "make signoff         both levels of both products to GDS, the sign-off command and the own checks"
	@echo "make signoff-product both levels of PRODUCT, the sign-off command, its own checks and hand-off SDC check"
	@echo "make handoff         GDS, LEF, Liberty per corner, netlist, SPEF and SDC of all four levels"
	@echo "make tile-sram-leads the SRAM clock leads of the final layout against the window; top-sram-leads likewise"
	@echo "make tile-port-budgets  the tile port budgets from PRODUCT's flat paths at slow"
	@echo "make unit-tests      the unit testbenches; unit-tests-mutants shows them failing on mutants"
	@echo "make mutant-proofs   the equivalence proof of a surviving mutant; mutant-proofs-broken its bad case"
	@echo "make timing-compare  the routed layouts on the router's extraction against the sign-off's parasitics"
	@echo "make power-breakdown workload power of POWER_RUN by unit and class into POWER_OUT; power-breakdown-cases its bad runs"
	@echo "make top-clock-tree  what sets the top's clock skew, on its routed tree"
	@echo "make sram-paths      every SRAM of SRAM_PATHS_LEVEL (tile or top) by pin class; sram-paths-broken its bad cases"
	@echo "make ci              the checks that CI runs"
	@echo "make clean-tile      remove the tile's build folder"

-include $(ROOT)/flow/tile.mk
-include $(ROOT)/flow/top.mk
-include $(ROOT)/flow/check.mk
-include $(ROOT)/flow/ci.mk
-include $(ROOT)/flow/verify.mk
-include $(ROOT)/flow/signoff.mk
-include $(ROOT)/flow/compare.mk
-include $(ROOT)/flow/formal.mk
-include $(ROOT)/flow/power.mk
-include $(ROOT)/flow/study.mk
-include $(ROOT)/flow/sram.mk
