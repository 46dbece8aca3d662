# Slice pins on the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set layer M4
set track_offset 0.012
set track_pitch 0.048

# Read the interface order, north to south
set channel [open $::env(FLOW_ROOT)/flow/billow_slice/pin_order.txt]
set order [split [string trim [read $channel]]]
close $channel
set order [lsearch -all -inline -not $order {}]

# Sort the bits of each port in that order
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port index
  if {$index eq ""} { set index 0 }
  set rank [lsearch -exact $order $port]
  if {$rank < 0} {
    utl::error FLW 901 "Port $name is not in the slice's pin order."
  }
  lappend bits [list $rank $index $name]
}
set bits [lsort -integer -index 1 $bits]
set bits [lsort -integer -index 0 $bits]
set names [lmap bit $bits { lindex $bit 2 }]
foreach port $order {
  if {[lsearch -glob $names "${port}*"] < 0} {
    utl::error FLW 902 "Port $port of the slice's pin order is missing from the netlist."
  }
}

# Centre the clock, reset and scan group on the edge
set first [lsearch -exact $names clk]
set group_ports {clk rst_n scan_en scan_in scan_out}
set last $first
while {$last + 1 < [llength $names]} {
  regexp {^([^\[]+)} [lindex $names [expr {$last + 1}]] -> port
  if {[lsearch -exact $group_ports $port] < 0} { break }
  incr last
}
set group_pitch [expr {12 * $track_pitch}]
set middle [expr {$die_top / 2.0}]
set group_top [expr {$middle + ($last - $first) * $group_pitch / 2.0}]
set group_bottom [expr {$group_top - ($last - $first) * $group_pitch}]

# Spread the other pins over the rest of the edge, at most 1.2 um apart
set margin 3.0
set north_count $first
set south_count [expr {[llength $names] - 1 - $last}]
set north_pitch [expr {min(1.2, ($die_top - $margin - $group_top) / max(1, $north_count))}]
set south_pitch [expr {min(1.2, ($group_bottom - $margin) / max(1, $south_count))}]

proc on_track {y offset pitch} {
  expr {$offset + round(($y - $offset) / $pitch) * $pitch}
}

set x [expr {$die_right - 0.1}]
set index 0
foreach name $names {
  if {$index < $first} {
    set y [expr {$group_top + ($first - $index) * $north_pitch}]
  } elseif {$index <= $last} {
    set y [expr {$group_top - ($index - $first) * $group_pitch}]
  } else {
    set y [expr {$group_bottom - ($index - $last) * $south_pitch}]
  }
  set y [on_track $y $track_offset $track_pitch]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr index
}
puts "Placed [llength $names] slice pins on the east edge, clk at [format %.3f [on_track $group_top $track_offset $track_pitch]] um"
