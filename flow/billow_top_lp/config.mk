# Top settings of release 1.3: the 1,100 MHz grade's, with release 1.1's pins and clock gates

include $(FLOW_ROOT)/flow/billow_top/config.mk

export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/billow_top_lp/pins.tcl

# Scan swap, then every gate's test enable on scan_en
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/gates_scan.tcl

# The tree is built through the gates and sizes them, with the gated memories on their gates. Its own gate sizes
# balance the gated branches against the rest, where synthesis's smallest gate left them up to 60 ps late.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/gates_before.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/gates_after.tcl

# A shorter root delay, because the tree below it is later with gates in it. Release 1.1's 145 um put the latest
# sink over both levels at 626 ps and 115 um put the mean at 507 ps, 28 ps earlier than release 1.1's, which cost
# the fabric inputs that much of their setup. 130 um gave a mean of 525 ps and a latest sink of 547 ps.
export CLOCK_DELAY_SPACING = 130
