# Top layout picture

foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw macros and cells with their names, without the supply mesh and tracks
# At the width of the die a cell is about one pixel, so the placed picture is drawn wide.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 3000}]
save_image -width $width \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Misc/Instances/Names} true} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
