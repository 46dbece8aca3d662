# Picture of the ECO's changed area

foreach lef $::env(IMAGE_LEFS) {
  if {[file exists $lef]} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Read the cells that the ECO added from its change list
set added {}
set channel [open $::env(IMAGE_CHANGES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^cell added (\S+) } $line -> name]} { lappend added $name }
}
close $channel
puts "cells added by the ECO: [llength $added]"

# Show the cells and the signal wires, and highlight the added cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  select -type Inst -name [$inst getName] -highlight 0
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}

# Draw the spine's height across the span of the added cells
set margin 20
set die [$block getDieArea]
set left [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}]
set right [expr {min([$die xMax] / double($dbu), [tcl::mathfunc::max {*}$xs] + $margin)}]
gui::clear_selections
save_image -area [list $left 0 $right [expr {[$die yMax] / double($dbu)}]] -width $::env(IMAGE_WIDTH) \
  $::env(IMAGE_OUT)
exit
