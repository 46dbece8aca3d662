# Picture of a placed level

foreach lef $::env(IMAGE_LEFS) {
  if {[file exists $lef]} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -width 1600 $::env(IMAGE_OUT)
puts "Wrote $::env(IMAGE_OUT)"
