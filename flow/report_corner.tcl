# Routed timing of one corner as sign-off reads it

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract, then read the level's own constraints afresh in function mode, so that the port budgets count from
# this corner's mean clock arrival alone
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_corner_$::env(CORNER).spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Count the endpoints that miss a check
proc failing {kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -group_path_count 100000 -format end -slack_max 0
  }
  llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $text]
}

set lines {}
foreach {kind label} {max setup min hold} {
  lappend lines [format "%-5s WNS %7.1f ps, TNS %9.1f ps, %d failing endpoints" $label \
    [sta::worst_slack -$kind] [sta::total_negative_slack -$kind] [failing $kind]]
}
set report $::env(REPORTS_DIR)/6_corner_$::env(CORNER).rpt
set channel [open $report w]
puts $channel "design $::env(DESIGN_NAME) routed, corner $::env(CORNER) alone, constraints read afresh in function mode"
puts $channel [join $lines \n]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
puts $channel $paths
close $channel
puts [join $lines \n]
puts "Report: $report"
