# Slice settings

export DESIGN_NAME = billow_slice
include $(FLOW_ROOT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The floorplan sizes the core for this share of cells, counted after the scan swap, and line stores
export START_UTILIZATION = 54
export SCAN_CHAINS = 4
export SCAN_PORT_BITS = 0 1 2 3

# Four line stores on the west edge, with their pins facing east. The keep-out across is over half the gap
# between the columns, so that no row is left in the channel where the west column's pins come out.
export MACRO_COLUMN_GAP = 6.048
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08

export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.58

# The line stores have a typical view only, which stands at both corners
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Skew inside the slice, a reserve for routing included, leaving the top its share of the 100 ps over both levels
export CTS_MAX_SKEW = 30
