# Block abstract and slow-corner timing view

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Drive the ports ideally, because the timing model would count the clock port's driving cell into every arc
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

file mkdir $::env(SLICE_ABSTRACT)
write_timing_model $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME)_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME).lef
puts "Wrote the abstract and timing view of $::env(DESIGN_NAME) into $::env(SLICE_ABSTRACT)"
