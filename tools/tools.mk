# Tool commands

# Repository root
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Threads per job
THREADS ?= 4

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= $(ROOT)/tools/synth.tcl

# Layout (OpenROAD Tcl scripts)
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log

# Pictures and DEF readers that need the open tool
OPENROAD ?= openroad -exit -no_init -no_splash

# Simulation
SIM ?= poppy
SIM_RUN ?= $(SIM) sim
SIM_VERILATE ?= $(SIM) verilate

# Equivalence
EQUIV ?= eqcheck
EQUIV_RUN ?= $(EQUIV) --config

# Sign-off
SIGNOFF ?= signoff
