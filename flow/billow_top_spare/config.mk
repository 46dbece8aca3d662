# Top settings of release 1.4: release 1.3's, with spare cells and the chains reordered after the tree

include $(FLOW_ROOT)/flow/billow_top_lp/config.mk

# Spare clusters after global placement, in the spine's rows where the registers are; fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spares_fix.tcl
# The spine's rows run in narrow strips between the memories and the slices, where 40 clusters leave registers
# up to 30 um from the nearest. 48 clusters (576 spares, about 2.3% of the placed cells) cover every register within
# 19 um of a site, leaving 1 um of the 20 um target for legalization. At 18 um the greedy cover needed 51 sites once
# the slice's views had moved the top's placement; at 19 um it needs 44, and the other sites follow the density.
export SPARE_CLUSTERS = 48
export SPARE_REACH = 19
# No site within this distance (um) of a memory's pins, which need room for hold buffers
export SPARE_MACRO_CLEARANCE = 5

# Scan chains reordered by clock leaf before hold repair
export SCAN_REORDER_TCL = $(FLOW_ROOT)/flow/scan_reorder.tcl
export SPARE_UNITS = u_parser u_dist u_index u_axi_read u_axi_write

# Each memory's gate clocked from a branch of its own, up to three tree levels above its leaf and no more than 40 ps
# ahead of it at SS. Without branches (runs 30 to 33) the top kept 2,493 internal hold buffers, most of them on its
# memories' inputs and output ports. The branches had loaded the spine's upper tree while the slices' pins stood
# 13 to 28 ps early (run 29); with the pins balanced (below) they are tried again (run 34).
export MEMORY_CLOCK_LEVELS = 3
export MEMORY_BRANCH_CELL = BUFx8_ASAP7_75t_L
export MEMORY_CLOCK_LEAD = 40

# Each slice's clock pin 160 ps ahead of the spine registers' mean at SS after the tree, release 1.3's figure at the
# same point (495.6 and 335.3 ps). Without it the tree builder put the pins 172.7 ps ahead, spread over 14.7 ps, and
# over both levels the slices' registers came 13 to 28 ps ahead of the spine's, which moved the port budgets'
# reference register with them: fab_wready held +4.8 ps at FF and fab_rready kept +8.8 ps of setup at SS.
export BLOCK_CLOCK_LEAD = 160
export BLOCK_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L

# The root trim's target 10 ps under release 1.3's. At 490 the trim sized the last root stage down to BUFx3 for an
# estimated 12.6 ps, and after routing that stage drove its 16 fF net with a 74 ps slew: the registers' mean over both
# levels came to 560.2 ps at SS, against release 1.3's 531.7, and the latest sink to 581.2 ps of the 590 ps allowed.
# At 480 the trim leaves the chain as the tree builder sized it.
export CLOCK_ROOT_TARGET = 480

# Threshold recovery keeps 30 ps of setup at SS in the top's own session, not 20: the top's session counts the port
# budgets from the spine's mean, and over both levels fab_bready, whose path recovery had taken to RVT, kept
# +8.4 ps of setup at SS against the 10 ps margin
export RECOVER_SETUP_MARGIN = 30

# Timing repair keeps the ports' buffers: on closure run 34 it took the input buffer off fab_wready, whose port then
# met an OR2 directly, and the sign-off run failed its port buffer check (electrical: port_buffers). Barring all
# buffer removal instead (run 35) left rst_n into the read master's error register at -26.4 ps of setup over both
# levels, and holding the reset port's buffer too (run 36) left it at -20.8 ps, so the reset's tree stays free.
export KEEP_PORT_BUFFERS = 1
