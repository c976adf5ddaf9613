# Supply bump feed points

# Each rail has bumps of 16 um on a 40 um pitch, and the VSS array sits 20 um off the VDD array in
# x and y, both centred on the die. Sign-off's drop analysis is fed at points on the M9 straps under
# each bump pad of the strap's own net, and nowhere else.
set bump_pitch 40.0
set bump_size 16.0
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]

# Collect the M9 straps of each supply
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength [dict get $straps $net_name]]} {
    error "power sources: $net_name has no M9 straps"
  }
}

# List the feed points of every pad that lies wholly on the die
# Each strap under a pad takes a point at the pad's centre row and one near each of its ends.
set points [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set half [expr {$bump_size / 2}]
  set first_x [expr {$width / 2 + $shift - floor(($width / 2 + $shift - $half) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$height / 2 + $shift - floor(($height / 2 + $shift - $half) / $bump_pitch) * $bump_pitch}]
  for {set x $first_x} {$x + $half <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y + $half <= $height} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap [dict get $straps $net_name] {
        lassign [lmap value $strap { expr {$value / double($unit)} }] left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} continue
        foreach row [list [expr {$y - $half + 1.0}] $y [expr {$y + $half - 1.0}]] {
          if {$row < $bottom || $row > $top} continue
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $row]
          set fed 1
        }
      }
      if {!$fed} {
        error [format "power sources: no %s strap under the pad at %.3f %.3f" $net_name $x $y]
      }
      dict incr pads $net_name
    }
  }
}

# Write the points as sign-off's [power] sources
set file [open $::env(POWER_SOURCES_FILE) w]
puts $file "# Drop feed points under the bumps, written by flow/irc_top/power_sources.tcl; do not edit"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join [dict get $points $net_name] ",\n  "],"
  puts $file "\]"
  puts "power sources: $net_name fed at [llength [dict get $points $net_name]] points under [dict get $pads $net_name] pads"
}
close $file
puts "power sources: wrote $::env(POWER_SOURCES_FILE)"
