# Top macro placement

source $::env(IRC_ROOT)/flow/irc_top/outline.tcl
set outline [outline::derive $::env(TOP_TILE_LEF)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set columns [dict get $outline columns]
set tile_width [dict get $outline tile_width]

# Find the macros by master and instance name
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macros: [$inst getName] of $master has no index"
    }
    dict set found $index $inst
  }
  return $found
}
set tiles [macros_of irc_tile {^u_tile([0-7])$}]
set banks [macros_of fakeram_256x64 {^u_bank([0-7])\.}]
set buffers [macros_of fakeram7_128x64 {^u_chbuf([01])\.}]
if {[dict size $tiles] != 8 || [dict size $banks] != 8 || [dict size $buffers] != 2} {
  error "macros: found [dict size $tiles] tiles, [dict size $banks] banks and [dict size $buffers] channel buffers"
}

# Place one macro and fix it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-22s %-5s at %9.3f %9.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}

# Place the tiles
# Tiles 0 to 3 run west to east above the spine in N, and tiles 4 to 7 east to west below it in
# R180, so that every feeder edge faces the spine and the pivot chain turns at the east end.
for {set index 0} {$index < 4} {incr index} {
  put_macro [dict get $tiles $index] [lindex $columns $index] [dict get $outline north_row] R0
  put_macro [dict get $tiles [expr {7 - $index}]] [lindex $columns $index] [dict get $outline south_row] R180
}

# Measure the tile's bank port along its feeder edge
set bank_low 1e9
set bank_high -1e9
foreach mterm [[[dict get $tiles 0] getMaster] getMTerms] {
  if {![string match bank_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set bank_low [expr {min($bank_low, [$box xMin] / double($unit))}]
  set bank_high [expr {max($bank_high, [$box xMax] / double($unit))}]
}
puts [format "macros: the tile's bank port spans %.3f to %.3f um of its feeder edge" $bank_low $bank_high]

# Place each bank in the spine beside its tile's bank port
# A bank's pins run up its west edge. Bank j stands just past the end of tile j's bank port, turned
# so that its pins face the port, which leaves the space under the port to the bank wrapper. The
# gap to the tile leaves room for the tile's feeder pins to turn along the spine.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($unit)}]
set bank_height [expr {[$bank_master getHeight] / double($unit)}]
set bank_gap 4.32
set tile_gap 2.7
for {set index 0} {$index < 4} {incr index} {
  set column [lindex $columns $index]
  set north_x [expr {$column + $bank_high + $bank_gap}]
  set north_y [expr {[dict get $outline spine_high] - $tile_gap - $bank_height}]
  put_macro [dict get $banks $index] $north_x $north_y R0
  set south_x [expr {$column + $tile_width - $bank_high - $bank_gap - $bank_width}]
  set south_y [expr {[dict get $outline spine_low] + $tile_gap}]
  put_macro [dict get $banks [expr {7 - $index}]] $south_x $south_y R180
}

# Place the channel buffers at the spine centre
# The two stand side by side with their pins facing each other across a gap that holds the
# channel feeder and the sequencer.
set buffer_master [[ord::get_db] findMaster fakeram7_128x64]
set buffer_width [expr {[$buffer_master getWidth] / double($unit)}]
set buffer_height [expr {[$buffer_master getHeight] / double($unit)}]
set buffer_gap 10.8
set buffer_y [expr {([dict get $outline spine_low] + [dict get $outline spine_high] - $buffer_height) / 2}]
put_macro [dict get $buffers 0] [expr {[dict get $outline middle] - $buffer_gap - $buffer_width}] $buffer_y MY
put_macro [dict get $buffers 1] [expr {[dict get $outline middle] + $buffer_gap}] $buffer_y R0

# Report the outline
puts [format "macros: die %.3f x %.3f um (%.3f to 1), spine %.3f um from %.3f to %.3f" \
  [dict get $outline width] [dict get $outline height] [dict get $outline ratio] \
  [dict get $outline spine] [dict get $outline spine_low] [dict get $outline spine_high]]
