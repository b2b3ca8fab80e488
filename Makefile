# ulexite-ctp build

ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= $(ROOT)/build
STAGE = $(ROOT)/scripts/run_stage

.PHONY: all help
all: tile top

help:
	@echo "make tile            tile from synthesis to placement, views and picture"
	@echo "make tile-STAGE      one tile stage: synth floorplan scan grid place views picture"
	@echo "make top             top level through global route"
	@echo "make top-STAGE       one top stage: synth floorplan pdn place route picture"
	@echo "make clean-tile      remove the tile's build folder"

-include $(ROOT)/flow/tile.mk
-include $(ROOT)/flow/top.mk
-include $(ROOT)/flow/check.mk
-include $(ROOT)/flow/ci.mk
