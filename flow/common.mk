# Settings shared by both levels

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# Synthesis runs ahead of the flow, which takes its netlist as it is
export SDC_FILE = $(BILLOW_SDC)
export SYNTH_NETLIST_FILES = $(BILLOW_NETLIST)

# Floorplan, with the outline derived from the netlist
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_checks.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
