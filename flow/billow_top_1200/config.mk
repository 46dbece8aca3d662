# Top settings of the 1,200 MHz grade: the 1,100 MHz grade's, with release 1.1's pins

include $(FLOW_ROOT)/flow/billow_top/config.mk

export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/billow_top_1200/pins.tcl

# Super-low threshold cells too, for repair (the grade may use up to 32% over both levels)
export ASAP7_USE_VT = RVT LVT SLVT

