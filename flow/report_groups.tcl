# Least setup and hold margin of each port group and of each unit's registers, at one corner, on any stage
#
# The 1,200 MHz grade's trial reads these groups side by side at SS (setup) and FF (hold), since a port input
# made faster at SS is faster at FF too. Clocks are ideal before the tree and propagated after it.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GROUPS_STAGE).odb

# The level's own constraints in function mode, read afresh at this corner; clocks are ideal before the tree
source $::env(FLOW_ROOT)/flow/parasitics.tcl
set tree [expr {![string match 3_* $::env(GROUPS_STAGE)]}]
if {$tree} {
  source $::env(ESTIMATE_RULES_TCL)
  set ::clock_tree_built 1
}
# Wires first, since the port budgets are taken from the clock arrivals as the constraints are read
if {[string match 6_* $::env(GROUPS_STAGE)] || [string match 7_* $::env(GROUPS_STAGE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(GROUPS_STAGE).spef
} elseif {[string match 5_* $::env(GROUPS_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}

set paths_file [open [file rootname $::env(GROUPS_OUT)].rpt w]
proc worst_path {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
  if {$path eq ""} {
    return [list - - -]
  }
  with_output_to_variable text {
    report_checks -path_delay $kind {*}$args -fields {fanout cap slew} -digits 1
  }
  puts $::paths_file $text
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set out [open $::env(GROUPS_OUT) w]
puts $out "group\tkind\tcheck\tslack\tstart\tend"
foreach group {bl_* fab_* rst_n scan_* enc_* dec_* cfg_* ti_*} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $group]
    if {![llength $ports]} { continue }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {kind label} {max setup min hold} {
      puts $out [join [list $group $direction $label {*}[worst_path $kind $side $ports]] \t]
    }
  }
}

# Registers between registers, by the unit that their names begin with
set units {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : "(level)"}]
  dict lappend units $unit $cell
}
set registers [all_registers -edge_triggered]
foreach unit [lsort [dict keys $units]] {
  set pins [get_pins -quiet -of_objects [dict get $units $unit] -filter "direction == input"]
  foreach {kind label} {max setup min hold} {
    puts $out [join [list $unit registers $label {*}[worst_path $kind -from $registers -to $pins]] \t]
  }
}

# Read paths of each memory
foreach cell [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *] {
  foreach {kind label} {max setup min hold} {
    puts $out [join [list [get_full_name $cell] memory $label {*}[worst_path $kind -from $cell]] \t]
  }
}
# Enables of the clock gates, the gating check
set enables {}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
  lappend enables {*}[get_pins -quiet [get_full_name $cell]/ENA]
}
if {[llength $enables]} {
  foreach {kind label} {max setup min hold} {
    puts $out [join [list "clock gates ([llength $enables])" enables $label {*}[worst_path $kind -to $enables]] \t]
  }
}
close $out
close $paths_file
puts "Groups: $::env(GROUPS_OUT)"
