# Picture of a metal-only change: the area around the cells that it wired, with those cells and the nets whose pins
# changed highlighted

foreach lef $::env(IMAGE_LEFS) {
  if {[file exists $lef]} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Read the spares used and the nets routed again from the change list
set nets {}
set channel [open $::env(IMAGE_CHANGES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^net (?:reconnected|rerouted) (\S+)} $line -> name] && $name ni $nets} { lappend nets $name }
}
close $channel
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(IMAGE_NEW_NETS)] ? $::env(IMAGE_NEW_NETS) : "spare_trial_*"}]
foreach net [$block getNets] {
  if {[string match $pattern [$net getName]] && [$net getName] ni $nets} { lappend nets [$net getName] }
}
puts "nets of the change: $nets"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} { puts "no net $name in the layout"; exit 1 }
  select -type Net -name $name -highlight 0
}

# The span of the cells that the change wired, with a margin
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $::env(IMAGE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "no cell $name in the layout"; exit 1 }
  select -type Inst -name $name -highlight 1
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set margin 5
save_image -area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
