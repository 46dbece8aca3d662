# Slice settings of release 1.3: the 1,100 MHz grade's, on release 1.1's outline, with clock gates

include $(FLOW_ROOT)/flow/billow_slice/config.mk

export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/billow_slice_lp/outline.tcl
export FIXED_OUTLINE = $(FLOW_ROOT)/flow/billow_slice_lp/outline.txt

# Scan swap, then every gate's test enable on scan_en
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/gates_scan.tcl

# The tree is built through the gates and sizes them, with the gated memories on their gates. Its own gate sizes
# balance the gated branches against the rest, where synthesis's smallest gate left them up to 60 ps late.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/gates_before.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/gates_after.tcl

# After detailed routing, data cells go from low to regular threshold where setup keeps 20 ps at SS and hold keeps the
# flow's hold margin of 10 ps at FF (design review P3); the clock network and the registers are held
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/recover_vt.tcl
export RECOVER_SETUP_MARGIN = 20
export RECOVER_HOLD_MARGIN = 10
