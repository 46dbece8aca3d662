# Top pins of release 1.3: every pin at the place and in the shape that release 1.1 gives it

set block [ord::get_db_block]
set channel [open $::env(FLOW_ROOT)/flow/billow_top_1200/pins.csv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set rows [lsearch -all -inline -not -glob $lines "#*"]
if {[lindex $rows 0] ne "name,direction,layer,x_um,y_um,width_um,height_um"} {
  utl::error FLW 903 "The pin table has no column line."
}
set placed {}
foreach row [lrange $rows 1 end] {
  lassign [split $row ,] name direction layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 904 "Pin $name of the pin table is not a port of the netlist."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    utl::error FLW 905 "Port [$bterm getName] has no row in the pin table."
  }
}
puts "Placed [llength $placed] pins from release 1.1's pin table"
