# Slice settings of release 1.4: release 1.3's, with spare cells and the chains reordered after the tree

include $(FLOW_ROOT)/flow/billow_slice_lp/config.mk

# Spare clusters after global placement, over the core where the registers are; fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spares_fix.tcl
export SPARE_CLUSTERS = 35
# Every register within this reach (um) of a site, leaving 4 um of the 20 um target for legalization
export SPARE_REACH = 16
# No site within this distance (um) of a memory's pins, which need room for hold buffers
export SPARE_MACRO_CLEARANCE = 5

# Scan chains reordered by clock leaf before hold repair
export SCAN_REORDER_TCL = $(FLOW_ROOT)/flow/scan_reorder.tcl

# Each line store's gate clocked from a branch of its own, three tree levels above its leaf, so that the line store
# is clocked about 15 ps ahead of the registers that write it at FF and its inputs need fewer hold buffers
export MEMORY_CLOCK_LEVELS = 3
export MEMORY_BRANCH_CELL = BUFx8_ASAP7_75t_L
# and no more than 60 ps ahead of its leaf at SS. Three levels up put the decoder line stores 45 ps ahead of the
# slice's registers, and with the slices' registers also 13 to 28 ps ahead of the spine's the skew over both levels
# with the memories' clock pins came to 100.2 ps at SS (run 28). A bound of 40 ps took them two levels up and the skew
# to 53.0 ps once the slices' pins were balanced (run 33), but left each slice 512 internal hold buffers.
export MEMORY_CLOCK_LEAD = 60

# Before threshold recovery, regular-threshold data cells on the paths under 20 ps of setup at SS go to low
# threshold. Over both levels an encoder path whose full adders synthesis had mapped to RVT kept +9.47 ps of setup at
# SS against the 10 ps margin (+16.3 ps in the slice's sign-off, whose own extraction is lighter)
export RECOVER_SETUP_FLOOR = 20
