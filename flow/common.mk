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

# Wire values, with clock wires as M5 until the tree is built
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/parasitics.tcl

# Corners from the clock tree on, each with the macros' views. The make rules name them in CORNERS.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Clock tree of LVT buffers on M5 and above, with the SRAMs hung on it afterwards
include $(FLOW_ROOT)/tools/tools.mk
export ESTIMATE_RULES_TCL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_before.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing, with every clock net on the clock layers
export PRE_GLOBAL_ROUTE_TCL = $(CLOCK_LAYERS_TCL)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_after.tcl

# The SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
