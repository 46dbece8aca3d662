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

# After detailed routing, data cells go from low to regular threshold where setup keeps 20 ps at SS and hold keeps the
# flow's hold margin of 10 ps at FF (design review P3); the clock network and the registers are held
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/recover_vt.tcl
export RECOVER_SETUP_MARGIN = 20
export RECOVER_HOLD_MARGIN = 10

# The reset's buffer tree on the upper layers with the clock: its pin is on the north edge and the fabric registers
# on the south edge, and on the lower layers the chain between them missed setup by 15 ps in the top's own session
export PRE_GLOBAL_ROUTE_TCL = $(RESET_LAYERS_TCL)
export RESET_LAYERS_PORT = rst_n

# Hold repair to the shared margin of 10 ps, not the top's 15 ps: the top's extra 5 ps are for the port budgets,
# which count from the spine's mean, and the ECO pads the ports to its own floor. A path between registers holds
# the same over both levels.
export HOLD_SLACK_MARGIN = 10

# The registers' mean clock arrival after the tree, before repair, at SS: release 1.1's 489.7 ps, which the root
# chain's stages are sized to meet
export CLOCK_ROOT_TARGET = 490
