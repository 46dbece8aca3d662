# Block abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the level's own constraints without port drivers, because the timing model would count the clock
# port's driving cell into every arc. The stage's written SDC holds those drivers already.
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the view of this corner, and the abstract with the slow one
set view $::env(ABSTRACT_VIEW)
file mkdir $::env(SLICE_ABSTRACT)
write_timing_model $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME)_$view.lib
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME).lef
}
puts "Wrote the $view view of $::env(DESIGN_NAME) into $::env(SLICE_ABSTRACT)"
