# Top settings

export DESIGN_NAME = billow_top
include $(FLOW_ROOT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_ABSTRACT)/billow_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_ABSTRACT)/billow_slice_ss.lib

export SCAN_CHAINS = 4
export SCAN_PORT_BITS = 16 17 18 19

# The keep-out above and below each macro is over half the channel between two slices, so that it has no rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.97
export INDEX_OUTER_GAP = 6.0
export STAGE_CHANNEL = 12.0

export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
