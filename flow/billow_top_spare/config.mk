# Top settings of release 1.4: release 1.3's, with spare cells and the chains reordered after the tree

include $(FLOW_ROOT)/flow/billow_top_lp/config.mk

# Spare clusters after global placement, in the spine's rows where the registers are; fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spares_fix.tcl
# The spine's rows run in narrow strips between the memories and the slices, where 40 clusters leave registers
# up to 30 um from the nearest. 48 clusters (576 spares, about 2.3% of the placed cells) cover every register within
# 18 um of a site, leaving 2 um of the 20 um target for legalization.
export SPARE_CLUSTERS = 48
export SPARE_REACH = 18
# No site within this distance (um) of a memory's pins, which need room for hold buffers
export SPARE_MACRO_CLEARANCE = 5

# Scan chains reordered by clock leaf before hold repair
export SCAN_REORDER_TCL = $(FLOW_ROOT)/flow/scan_reorder.tcl
export SPARE_UNITS = u_parser u_dist u_index u_axi_read u_axi_write

# Each memory's gate clocked from a branch of its own, three tree levels above its leaf, ahead of the registers that
# write it
export MEMORY_CLOCK_LEVELS = 3
export MEMORY_BRANCH_CELL = BUFx8_ASAP7_75t_L

# The memory branches load the tree above the registers, which put the spine's mean and the slices' clock pins about
# 5 ps later than release 1.3's after routing; a root target 5 ps earlier keeps the port registers' arrivals
export CLOCK_ROOT_TARGET = 485
