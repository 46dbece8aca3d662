# Team tools

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis runs a Tcl script and takes its settings from SYNTH_* in the environment
SYNTH_EXE ?= gatesyn
SYNTHESIZE = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Place and route takes OpenROAD's command line and scripts
PNR_EXE ?= /usr/local/bin/laypnr

# Bound the tree's skew, because the tree builder otherwise spends skew on timing
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# Keep the routed top's cells in place in the grade ECO's hold repair, whose pads are legalized afterwards
export ECO_REPAIR_TOOL_ARGS = -skip_cell_moves

# Estimate wires behind the tree from the extraction rules
ESTIMATE_RULES_TCL = $(TOOLS_DIR)/estimates.tcl

# Route every clock net on the clock layers, before global routing
CLOCK_LAYERS_TCL = $(TOOLS_DIR)/clock_layers.tcl
# The same, with the nets of one reset port's buffer tree on the clock layers too (RESET_LAYERS_PORT)
RESET_LAYERS_TCL = $(TOOLS_DIR)/reset_layers.tcl

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

endif
