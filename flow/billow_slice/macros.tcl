# Slice line stores

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the encoder's and the decoder's line stores by their hierarchy
set encoder {}
set decoder {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
  set name [$inst getName]
  if {[regexp -nocase {(^|[./_])(u_)?enc} $name]} {
    lappend encoder $name
  } elseif {[regexp -nocase {(^|[./_])(u_)?dec} $name]} {
    lappend decoder $name
  } else {
    utl::error FLW 911 "Line store $name is under neither the encoder nor the decoder."
  }
}
if {[llength $encoder] != 2 || [llength $decoder] != 2} {
  utl::error FLW 912 "Expected two line stores each in the encoder and decoder, found $encoder and $decoder."
}
set encoder [lsort $encoder]
set decoder [lsort $decoder]

# Place two columns on the west edge, encoder north and decoder south, pins east
set master [[$block findInst [lindex $encoder 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(MACRO_COLUMN_GAP)
# Leave one track of M4 below the core's top, because place_macro rounds onto the pin tracks
set north [expr {$core_top - $height - 0.048}]
foreach column {0 1} {
  set x [expr {$core_left + $column * ($width + $gap)}]
  place_macro -macro_name [lindex $encoder $column] -location [list $x $north] -orientation MY
  place_macro -macro_name [lindex $decoder $column] -location [list $x $core_bottom] -orientation MY
}

# Lock them, so that the macro placer leaves them where they are
foreach name [concat $encoder $decoder] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Placed %s at (%.3f %.3f) %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
