# Layout picture

foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and pins, without the supply wiring
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] $::env(IMAGE_FILE)
}

# Draw in an unseen window, which the picture needs
gui::show draw_picture false
puts "image: wrote $::env(IMAGE_FILE)"
