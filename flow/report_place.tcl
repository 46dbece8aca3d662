# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Apply 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 100000 -format end -slack_max 0
}
set failing [llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $endpoints]]
with_output_to_variable area { report_design_area }
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
}

set channel [open $report w]
puts $channel "design $::env(DESIGN_NAME) after placement, slow corner, 5% derate"
puts $channel [format "worst setup slack %.1f ps" $worst]
puts $channel [format "total negative slack %.1f ps" $total]
puts $channel "failing endpoints $failing"
puts $channel [string trim $area]
puts $channel $endpoints
puts $channel $paths
close $channel

puts [format "%s placed: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $::env(DESIGN_NAME) $worst $total $failing]
puts [string trim $area]
puts "Report: $report"
