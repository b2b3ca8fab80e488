# Tool commands

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Level names of the product, where this file is read alone
ifndef TOP_NAME
include $(ROOT)/flow/product.mk
endif

# Threads for one job, pinned: layout runs repeat exactly only at a fixed thread count
THREADS ?= 8

# Synthesis, driven by the SYNTH_* variables that tools/synth.tcl reads
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= $(ROOT)/tools/synth.tcl

# Layout, for every flow/*.tcl script; the log file follows PNR_LOG
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG ?= -log
# Its commands beyond OpenROAD's, which the flow scripts source
PNR_TCL ?= $(ROOT)/tools/pnr.tcl

# The open layout tool, for pictures
OPENROAD ?= openroad -exit -no_init -no_splash

# Simulation
SIM ?= poppy
SIM_RUN ?= $(SIM) sim
SIM_VERILATE ?= $(SIM) verilate
SIM_RANDOM_START ?= --two-state=random:1 --two-state-module $(TOP_NAME)
SIM_NO_SPECIFY ?= -nospecify
SIM_THREADS ?= --threads 4

# Equivalence, with a job file
EQUIV ?= eqcheck
EQUIV_RUN ?= $(EQUIV) --config

# Sign-off
SIGNOFF ?= signoff
