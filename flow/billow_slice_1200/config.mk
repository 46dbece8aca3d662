# Slice settings of the 1,200 MHz grade: the 1,100 MHz grade's, on release 1.1's outline

include $(FLOW_ROOT)/flow/billow_slice/config.mk

export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/billow_slice_1200/outline.tcl
export FIXED_OUTLINE = $(FLOW_ROOT)/flow/billow_slice_1200/outline.txt

# Super-low threshold cells too, for repair (the grade may use up to 32% over both levels)
export ASAP7_USE_VT = RVT LVT SLVT
