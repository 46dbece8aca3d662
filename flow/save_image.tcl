# Picture of a placed level

foreach lef $::env(IMAGE_LEFS) {
  if {[file exists $lef]} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Show the cells and macros, and on a routed level the clock nets' wires. The display controls take effect only
# in the GUI, so this runs under -gui.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
if {[info exists ::env(IMAGE_CLOCK_WIRES)] && $::env(IMAGE_CLOCK_WIRES)} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Clock" visible true
}

# Draw the whole die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)

# Leave by exit, because the GUI would stay open. Its status is always 0, so the make rule looks for the file.
exit
