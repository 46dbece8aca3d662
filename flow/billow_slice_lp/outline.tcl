# Outline of the slice in release 1.3: release 1.1's, read from its record, not sized from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(FIXED_OUTLINE)]
set record [read $channel]
close $channel
foreach key {DIE_AREA CORE_AREA} {
  if {![regexp -line "^$key = (.*)\$" $record -> value] || [llength $value] != 4} {
    utl::error FLW 964 "The outline record $::env(FIXED_OUTLINE) gives no $key."
  }
  set ::env($key) $value
}

# Report the starting utilization on this outline, counted as for the 1,100 MHz grade: flops at their scan
# twins' size, and the line stores
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      incr flops
    }
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set start [expr {100 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
set summary [format "%d cells of %.1f um2 with %d flops at their scan twins' size, line stores of %.1f um2:\
 %.1f%% of release 1.1's core" $cells $cell_area $flops $macro_area $start]
puts "Outline of $::env(DESIGN_NAME): die $::env(DIE_AREA), core $::env(CORE_AREA); $summary"
set out [open $::env(RESULTS_DIR)/2_outline.txt w]
puts $out "# $summary"
puts $out "DIE_AREA = $::env(DIE_AREA)"
puts $out "CORE_AREA = $::env(CORE_AREA)"
close $out
