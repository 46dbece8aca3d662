# Picture of a level with its spare clusters marked, and the spares that a change list names as used

foreach lef $::env(IMAGE_LEFS) {
  if {[file exists $lef]} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Read the spares in use from the change list
set used {}
if {[info exists ::env(IMAGE_CHANGES)]} {
  set channel [open $::env(IMAGE_CHANGES)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^cell reconnected (spare_\S+)} $line -> name]} { lappend used $name }
  }
  close $channel
}
puts "spares in use: $used"

# Mark every spare and tie, and the used ones in a colour of their own
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} { continue }
  select -type Inst -name $name -highlight [expr {$name in $used ? 1 : 3}]
  incr marked
}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "no cell $name in the layout"; exit 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { select -type Net -name [$net getName] -highlight 0 }
  }
}
puts "marked $marked spare cells"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
