# Top settings of release 1.4: release 1.3's, with spare cells and the chains reordered after the tree

include $(FLOW_ROOT)/flow/billow_top_lp/config.mk

# Spare clusters after global placement, in the spine's rows where the registers are; fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spares_fix.tcl
export SPARE_CLUSTERS = 40

# Scan chains reordered by clock leaf before hold repair
export SCAN_REORDER_TCL = $(FLOW_ROOT)/flow/scan_reorder.tcl
export SPARE_UNITS = u_parser u_dist u_index u_axi_read u_axi_write

# Each memory's gate clocked from a branch of its own, three tree levels above its leaf, ahead of the registers that
# write it
export MEMORY_CLOCK_LEVELS = 3
export MEMORY_BRANCH_CELL = BUFx8_ASAP7_75t_L
