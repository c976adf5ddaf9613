# Top outline from the tile's size

# The tiles stand in two rows of four, tiles 0 to 3 above the spine and 7 to 4 below it, each
# column of two tiles aligned. Across the die from west to east lie the west edge channel, tile 0,
# a channel, tile 1, the middle channel, tile 2, a channel, tile 3 and the east edge channel:
#
#   width = 2 edge + 4 tile width + 2 channel + middle
#
# The middle channel carries the clock, the resets, the register port and the scan pins from the
# south edge into the spine, and the edge channels the pivot hop from tile 3 down to tile 4, so
# these three take nearly the specification's widest channel of 12 um, short of it by what the
# macro placer may add to put a turned tile on its tracks. The die is 1.6 times as wide as it is tall,
# so its height follows from the width, and the spine takes what the two rows of tiles and the
# north and south edge channels leave:
#
#   height = width / 1.6, snapped down to whole rows
#   spine  = height - 2 tile height - 2 edge channel
#
# The core keeps a margin inside the die for the pins, and every tile lies inside it.
namespace eval outline {
  variable edge_channel 11.88
  variable channel 6.0
  variable middle_channel 11.88
  variable edge_channel_y 6.0
  variable ratio 1.6
  variable row 0.27
  variable site 0.054
  variable core_margin 1.08
}

# Read the tile's size from its LEF
proc outline::tile_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO irc_tile\s.*?\sSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "outline: no size of irc_tile in $lef"
  }
  list $width $height
}

# Snap a length down to a grid
proc outline::snap {value grid} {
  format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Derive the die, the core, the spine and the tile places
proc outline::derive {lef} {
  variable edge_channel
  variable channel
  variable middle_channel
  variable edge_channel_y
  variable ratio
  variable row
  variable site
  variable core_margin
  lassign [tile_size $lef] tile_width tile_height

  # Size the die
  set width [expr {2 * $edge_channel + 4 * $tile_width + 2 * $channel + $middle_channel}]
  set width [snap [expr {$width + $site / 2}] $site]
  set height [snap [expr {$width / $ratio}] $row]
  set spine [format %.3f [expr {$height - 2 * $tile_height - 2 * $edge_channel_y}]]
  if {$spine < $tile_height / 2} {
    error "outline: a spine of $spine um leaves no room for the banks"
  }

  # Place the columns of tiles from west to east
  set columns {}
  set x $edge_channel
  foreach gap [list $channel $middle_channel $channel 0] {
    lappend columns $x
    set x [format %.3f [expr {$x + $tile_width + $gap}]]
  }
  set spine_low [format %.3f [expr {$edge_channel_y + $tile_height}]]
  set spine_high [format %.3f [expr {$spine_low + $spine}]]

  # Collect the figures
  dict create \
    tile_width $tile_width tile_height $tile_height \
    width $width height $height ratio [format %.4f [expr {$width / $height}]] \
    spine $spine spine_low $spine_low spine_high $spine_high \
    columns $columns middle [format %.3f [expr {$width / 2}]] \
    north_row $spine_high south_row $edge_channel_y \
    core [list $core_margin $core_margin [format %.3f [expr {$width - $core_margin}]] [format %.3f [expr {$height - $core_margin}]]]
}

# Print the die or core area for the flow's settings
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
  lassign $::argv what lef
  set figures [outline::derive $lef]
  switch $what {
    die { puts "0 0 [dict get $figures width] [dict get $figures height]" }
    core { puts [dict get $figures core] }
    default { dict for {key value} $figures { puts "$key $value" } }
  }
}
