# Top slices and memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc fix {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "Placed %s at (%.3f %.3f) %s" $name $x $y $orientation]
}

# Put a memory's column of M4 pins midway between two M5 tracks (0.012 um offset, 0.048 um pitch), moving it by
# at most half a pitch. With a track right over the pins, the router reached them from above, and the M4 ends of
# its vias shorted to the memory's supply rails, which start 0.048 um inside the edge.
proc pins_between_tracks {x width orientation} {
  set edge [expr {$orientation eq "MY" ? $x + $width : $x}]
  set offset [expr {$orientation eq "MY" ? 0.0 : 0.024}]
  set target [expr {$offset + 0.048 * round(($edge - $offset) / 0.048)}]
  expr {$x + $target - $edge}
}

# Place slice 0 north-west and 1 south-west as drawn, 2 north-east and 3 south-east mirrored
set slices [instances_of billow_slice]
if {[llength $slices] != 4} {
  utl::error FLW 951 "Expected four slices, found [llength $slices]."
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
set spine_left [expr {$core_left + $slice_width}]
set spine_right [expr {$core_right - $slice_width}]
foreach name $slices {
  regexp {(\d+)\D*$} $name -> index
  set x [expr {$index < 2 ? $core_left : $spine_right}]
  set y [expr {$index % 2 ? $core_bottom : $core_top - $slice_height}]
  fix $name $x $y [expr {$index < 2 ? "R0" : "MY"}]
}
puts [format "Spine from %.3f to %.3f um, channels %.3f um" $spine_left $spine_right \
  [expr {$core_top - $core_bottom - 2 * $slice_height}]]

# Place the tile index SRAMs facing each other across the read-merge-write logic, west one for slices 0 and 1
set index [instances_of fakeram7_2048x39]
if {[llength $index] != 2} {
  utl::error FLW 952 "Expected two tile index SRAMs, found [llength $index]."
}
set west [lsearch -inline -nocase -regexp $index {west|\[0\]|0$}]
if {$west eq ""} { set west [lindex $index 0] }
set east [lindex [lsearch -all -inline -not -exact $index $west] 0]
lassign [size_of $west] index_width index_height
set y [expr {($core_top + $core_bottom - $index_height) / 2}]
set y [expr {0.048 * round($y / 0.048)}]
fix $west [pins_between_tracks [expr {$spine_left + $::env(INDEX_OUTER_GAP)}] $index_width MY] $y MY
fix $east [pins_between_tracks [expr {$spine_right - $::env(INDEX_OUTER_GAP) - $index_width}] $index_width R0] $y R0

# Place the staging buffers in two facing pairs beside the fabric pins
set stages [instances_of fakeregfile_128x64]
if {[llength $stages] != 4} {
  utl::error FLW 953 "Expected four staging buffers, found [llength $stages]."
}
lassign [size_of [lindex $stages 0]] stage_width stage_height
set middle [expr {($spine_left + $spine_right) / 2}]
set channel $::env(STAGE_CHANNEL)
set bottom [expr {$core_bottom + 6 * 0.048 + $::env(MACRO_ROWS_HALO_Y)}]
foreach name $stages row {0 1 0 1} side {west west east east} {
  set y [expr {$bottom + $row * ($stage_height + 2 * $::env(MACRO_ROWS_HALO_Y) + 0.576)}]
  set y [expr {0.048 * round($y / 0.048)}]
  if {$side eq "west"} {
    fix $name [pins_between_tracks [expr {$middle - $channel / 2 - $stage_width}] $stage_width MY] $y MY
  } else {
    fix $name [pins_between_tracks [expr {$middle + $channel / 2}] $stage_width R0] $y R0
  }
}
