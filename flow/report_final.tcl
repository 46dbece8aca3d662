# Routed timing at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Extract once and read the wires into each corner, since one reading would leave the fast corner off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final.spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

# Count the endpoints that miss a check at a corner
proc failing {corner kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -corner $corner -group_path_count 100000 -format end -slack_max 0
  }
  llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $text]
}

set lines {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {kind label} {max setup min hold} {
    lappend lines [format "%-5s %-5s WNS %7.1f ps, TNS %9.1f ps, %d failing endpoints" $corner $label \
      [sta::worst_slack -corner $corner -$kind] [sta::total_negative_slack -corner $corner -$kind] \
      [failing $corner $kind]]
  }
}

# Count cells, area and threshold voltages without fill, taps and decaps
set cells 0
set area 0.0
array set vt_area {R 0.0 L 0.0 SL 0.0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { continue }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set vt_area($vt) [expr {$vt_area($vt) + $cell_area}]
  }
}
lappend lines [format "cells %d, area %.1f um2: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr {100 * $vt_area(R) / $area}] [expr {100 * $vt_area(L) / $area}] [expr {100 * $vt_area(SL) / $area}]]

# Count the router's remaining violations
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 981 "The router's report $drc_report is missing."
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
lappend lines "router violations $violations"

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
puts $channel "design $::env(DESIGN_NAME) routed, extracted wires, 5% derate"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set ::clock_report_stem 6_final_clock
source $::env(FLOW_ROOT)/flow/report_clock.tcl
puts "Report: $report"
