# Top settings

export DESIGN_NAME = billow_top
include $(FLOW_ROOT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_ABSTRACT)/billow_slice.lef
# A session of one corner reads the slice's view of that corner
SLICE_VIEW = $(if $(filter BC,$(CORNER)),ff,$(if $(filter TC,$(CORNER)),tt,ss))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_ABSTRACT)/billow_slice_$(SLICE_VIEW).lib

# The memories have a typical view only, and the slice one for each corner
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_MACRO_LIBS = $(MEMORY_LIBS) $(SLICE_ABSTRACT)/billow_slice_ss.lib
export FAST_MACRO_LIBS = $(MEMORY_LIBS) $(SLICE_ABSTRACT)/billow_slice_ff.lib

export SCAN_CHAINS = 4
export SCAN_PORT_BITS = 16 17 18 19

# The keep-out above and below each macro is over half the channel between two slices, so that it has no rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.97
export INDEX_OUTER_GAP = 6.0
export STAGE_CHANNEL = 12.0

export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# Skew over the spine's registers and the slices' own, as their timing views give it
export CTS_MAX_SKEW = 40

# The slices' layout is merged into the assembled GDS only
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*|billow_slice

# Delay the tree at its root, because the spine's own tree reaches its registers at about 335 ps at the slow
# corner. Five stages 145 um apart bring the mean of both levels to about 535 ps and the latest sink to about
# 550 ps with the late derate, under the 590 ps cap, so that the mean lies near the neighbours' 590 ps, which
# narrows the hold that the blender and fabric ports need. The tree builder's trunk below these stages moves the
# latest sink by tens of picoseconds between layouts (runs 5 and 6 gave 539 and 570 ps), so keep that margin.
export CLOCK_DELAY_STAGES = 5
export CLOCK_DELAY_SPACING = 145
export CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_L

# Repair margins above the shared ones, because flat timing of both levels counts the port budgets from the mean
# clock arrival over both levels, which lies about 11 ps earlier at the slow corner and 12 ps earlier at the fast
# one than the spine's own mean that this level is timed from
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
