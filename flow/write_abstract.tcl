# Block abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed wires before the constraints are read, since the port budgets count from the clock arrival
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_abstract_$::env(ABSTRACT_VIEW).spef
write_spef $spef
read_spef $spef

# Read the level's own constraints behind the built tree and without port drivers, because the timing model
# would count the clock port's driving cell into every arc. Scan enable stays free, so that the scan inputs keep
# their checks at the top.
set ::port_drivers 0
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view of this corner, with the tree's insertion from the clock pin, and the abstract with the slow one
set view $::env(ABSTRACT_VIEW)
file mkdir $::env(SLICE_ABSTRACT)
write_timing_model $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME)_$view.lib
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_ABSTRACT)/$::env(DESIGN_NAME).lef
}
puts "Wrote the $view view of $::env(DESIGN_NAME) into $::env(SLICE_ABSTRACT)"
