# Team tools

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis runs a Tcl script and takes its settings from SYNTH_* in the environment
SYNTH_EXE ?= gatesyn
SYNTHESIZE = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Place and route takes OpenROAD's command line and scripts
PNR_EXE ?= /usr/local/bin/laypnr

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

endif
