# Top pins on the north and south edges of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster billow_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set spine_left [expr {[$core xMin] / double($dbu) + $slice_width}]
set spine_right [expr {[$core xMax] / double($dbu) - $slice_width}]
set middle [expr {($spine_left + $spine_right) / 2}]

# Bring the clock in on the spine's axis
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -force_to_die_boundary

# Keep the blender pins on the north edge and the fabric pins on the south edge of the spine. The scan bits
# of the south slices (u_slice1 and u_slice3, bits 4 to 7 and 12 to 15) go south too, to keep their wires short.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} { continue }
  set south_scan [expr {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 16 && ($bit / 4) % 2}]
  if {[string match fab_* $name] || $south_scan} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set span [format "%.3f-%.3f" [expr {$spine_left + 2}] [expr {$spine_right - 2}]]
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
puts "Placed [llength $north] pins on the north edge and [llength $south] on the south edge"
