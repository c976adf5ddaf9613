# Top clock trunk

source $::env(IRC_ROOT)/flow/irc_top/outline.tcl
set outline [outline::derive $::env(TOP_TILE_LEF)]
set block [ord::get_db_block]
set trunk_cell $::env(TRUNK_CELL)
set middle [dict get $outline middle]
set spine_centre [expr {([dict get $outline spine_low] + [dict get $outline spine_high]) / 2}]
set tile_width [dict get $outline tile_width]
set columns [dict get $outline columns]
set centres [lmap column $columns { expr {$column + $tile_width / 2} }]

# Price clock wires as M5
# The platform prices clock wires at 51 ohm/um, while the M4 to M7 that the tree routes on have 12 to 20.
set_wire_rc -clock -layer M5

# Take the SRAM and tile clock pins off the tree
# The tree builder would put them on a macro tree of their own. The tiles get the trunk's own
# branches below, and clock_leaves.tcl hangs each SRAM on the register tree once it is built. An
# SRAM behind its own clock gate stays on it, since the gate is a sink of the register tree.
set ::sram_clock_pins {}
set tile_pins [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram* $master_name]} {
    set gated 0
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      [$inst findITerm clk] disconnect
      lappend ::sram_clock_pins [$inst getName]
    }
  } elseif {$master_name eq "irc_tile"} {
    if {![regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
      error "trunk: tile [$inst getName] has no index"
    }
    [$inst findITerm clk] disconnect
    dict lappend tile_pins [expr {$index < 4 ? $index : 7 - $index}] [$inst findITerm clk]
  }
}
puts "trunk: [llength $::sram_clock_pins] SRAM and [dict size $tile_pins] tile column clock pins taken off the tree"

# Place one trunk buffer after a net's driver, or create it on a net with nothing behind it yet
set ::trunk_insts {}
proc trunk_buffer {cell name x y net {fresh 0}} {
  set block [ord::get_db_block]
  if {$fresh} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$inst findITerm A] connect [$block findNet $net]
    [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_net]
    set unit [$block getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
    $inst setPlacementStatus PLACED
  } else {
    set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -net $net \
      -location [list $x $y] -buffer_name $name -net_name ${name}_input]]]
    $inst rename $name
  }
  lappend ::trunk_insts $inst
  return $inst
}

# Name the net that a buffer drives
proc driven_net {inst} {
  return [[[$inst findITerm Y] getNet] getName]
}

# Run the trunk up the middle channel to the root at the spine centre
# One buffer stands beside the pin, so that the port's driver sees one short load, and drives the
# whole run on the wide rule; a repeater halfway would add more delay than the run's wire.
set clock_net [[$block findBTerm clk] getNet]
set south [trunk_buffer $trunk_cell clock_trunk_south $middle 3.0 [$clock_net getName]]
set root [trunk_buffer $trunk_cell clock_trunk_root $middle $spine_centre [driven_net $south]]
set root_net [driven_net $root]
puts [format "trunk: root at %.3f %.3f um" $middle $spine_centre]

# Keep the port's net named after the port
# The buffer inserted after the port takes over the port's net with its loads.
set clock_net [[$block findBTerm clk] getNet]
$clock_net rename clk

# Build the spine's own trees below the root, and the reg_clk tree
# The trunk above the root stays as built, and the builder balances the gated branches.
set_dont_touch [get_cells [lmap inst $::trunk_insts { $inst getName }]]
set_dont_touch [get_nets [list [$clock_net getName] [driven_net $south]]]
clock_tree_synthesis -buf_list $::env(TRUNK_TREE_CELLS) -apply_ndr none -max_skew $::env(TRUNK_TREE_SKEW)

# Find the flops below a clock net
# The walk passes buffers, inverters and clock gates.
proc tree_flops {net} {
  set flops {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        lappend flops "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|ICG)} $master_name]} {
        lappend queue [[$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  return $flops
}

# Collect the spine's flops and the root's loads
set ::spine_flops [tree_flops [$block findNet $root_net]]
puts "trunk: the spine's trees clock [llength $::spine_flops] flops"
set spine_loads {}
foreach iterm [[$block findNet $root_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# Branch the root to the tile columns
# A west and an east branch buffer stand midway between their two columns on the spine's centre
# line, and each drives one tap per column, which drives the column's two tile clock pins at the
# spine edges.
set ::column_taps {}
foreach {side low high} {west 0 1 east 2 3} {
  set x [expr {([lindex $centres $low] + [lindex $centres $high]) / 2}]
  set branch [trunk_buffer $trunk_cell clock_branch_$side $x $spine_centre $root_net 1]
  foreach column [list $low $high] {
    set tap [trunk_buffer $trunk_cell clock_tap_tile$column [lindex $centres $column] $spine_centre \
      [driven_net $branch] 1]
    foreach pin [dict get $tile_pins $column] {
      $pin connect [[$tap findITerm Y] getNet]
    }
    lappend ::column_taps $tap
  }
}

# Route the trunk wide on the top layers
# Its runs of 70 to 170 um go on M6 and M7, whose resistance is a quarter of M2's, and double width
# and spacing keep them fast and clear of their neighbours. The estimates price them so from here on.
source $::env(IRC_ROOT)/tools/layout_top.tcl
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$clock_net getName]]
foreach inst $::trunk_insts {
  lappend trunk_nets [driven_net $inst]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
keep_nets_on_layers M6-M7 [get_nets $trunk_nets]
estimate_parasitics -placement

# Read the tile's own insertion from its timing view
# The view's rising max_clock_tree_path is the latest arrival at a tile flop behind its clock pin,
# tabled by the slew at the pin.
proc tile_tree {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    puts "trunk: the tile's view has no clock tree path, so its tree counts as 0 ps"
    return 0.0
  }
  regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"" $text -> index
  set index [split $index ","]
  set values [split $values ","]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set low [lindex $index [expr {$at - 1}]]
  set high [lindex $index $at]
  set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
  expr {[lindex $values [expr {$at - 1}]] + $share * ([lindex $values $at] - [lindex $values [expr {$at - 1}]])}
}

# Measure the tile flops and the spine's own flops
# A tile flop is clocked the tile's own tree after its clock pin. Its arrivals spread over about
# 40 ps below that latest one, so the middle of the tile's flops lies 20 ps before it. The spine's
# middle aims TRUNK_SPINE_LAG later still, which sets where the spine's flops fall against the tiles'
# in the flat design. At 41 ps the reset-masked outputs, which start at the spine's reset synchronizer
# and run to both edges, fell 24 ps short of setup in the flat timing. At 11 ps they kept 28 ps, but
# the tiles' result beats into the weight output, which the earlier spine captures sooner, kept 0.4 ps
# at the top. At 21 ps the flat timing keeps 11.4 ps and the top 5.6 ps. The weight outputs' hold,
# which an earlier spine shortens, is kept by the flow's constraints.
proc clock_figures {} {
  set tile_late 0.0
  set tile_slew 0.0
  foreach pin [get_pins u_tile*/clk] {
    set tile_late [expr {max($tile_late, [get_property $pin arrival_max_rise])}]
    set tile_slew [expr {max($tile_slew, [get_property $pin slew_max_rise])}]
  }
  set tile_middle [expr {$tile_late + [tile_tree $::env(TOP_TILE_SLOW_LIBERTY) $tile_slew] - 20.0 + $::env(TRUNK_SPINE_LAG)}]
  set early 1e9
  set late -1e9
  foreach pin $::spine_flops {
    set value [get_property [get_pins $pin] arrival_max_rise]
    set early [expr {min($early, $value)}]
    set late [expr {max($late, $value)}]
  }
  list $tile_middle [expr {($early + $late) / 2}] $early $late
}

# Delay the earlier side until the middles meet
# The side is picked once. Delay cells go in one at a time, before the spine's trees or before both
# branches, and the last one stays only if it leaves the middles closer than before. A cell ahead
# of the branches drives their long runs, so it is a trunk buffer.
lassign [clock_figures] tile_middle spine_middle spine_early spine_late
set gap [expr {$tile_middle - $spine_middle}]
set side [expr {$gap > 0 ? "spine" : "tile"}]
set cell [expr {$gap > 0 ? $::env(TRUNK_DELAY_CELL) : $trunk_cell}]
set tile_loads [list clock_branch_west/A clock_branch_east/A]
set added 0
while {$added < $::env(TRUNK_DELAY_LIMIT)} {
  set name clock_delay_$added
  set inst [insert_buffer -buffer_cell $cell -load_pins [set ${side}_loads] \
    -location [list $middle $spine_centre] -buffer_name $name -net_name ${name}_input -load_pins_on_diff_nets]
  estimate_parasitics -placement
  lassign [clock_figures] tile_middle spine_middle spine_early spine_late
  set next [expr {$tile_middle - $spine_middle}]
  if {abs($next) >= abs($gap)} {
    remove_buffers [get_cells [get_full_name $inst]]
    estimate_parasitics -placement
    lassign [clock_figures] tile_middle spine_middle spine_early spine_late
    break
  }
  set inst [$block findInst [get_full_name $inst]]
  $inst rename $name
  lappend ::trunk_insts $inst
  set ${side}_loads [list $name/A]
  set gap $next
  incr added
}

# Size the delay cells for the closest meeting
# One cell moves the spine by some 40 ps, so each cell in turn takes the size that leaves the
# middles closest.
foreach inst [lrange $::trunk_insts end-[expr {$added - 1}] end] {
  if {!$added} break
  set best [[$inst getMaster] getName]
  foreach size $::env(TRUNK_DELAY_SIZES) {
    replace_cell [$inst getName] $size
    estimate_parasitics -placement
    lassign [clock_figures] tile_middle spine_middle spine_early spine_late
    if {abs($tile_middle - $spine_middle) < abs($gap)} {
      set gap [expr {$tile_middle - $spine_middle}]
      set best $size
    }
  }
  replace_cell [$inst getName] $best
}
estimate_parasitics -placement
lassign [clock_figures] tile_middle spine_middle spine_early spine_late
puts [format "trunk: %d delay cells before the %s, tile flops near %.1f ps, spine flops %.1f to %.1f ps" \
  $added $side $tile_middle $spine_early $spine_late]

# Name each trunk net after its driver
foreach inst $::trunk_insts {
  [[$inst findITerm Y] getNet] rename [$inst getName]_renamed
}
foreach inst $::trunk_insts {
  [[$inst findITerm Y] getNet] rename [$inst getName]_net
}

# Keep the trunk as built
# The repairs after the tree would resize or remove its buffers.
set_dont_touch [get_cells [lmap inst $::trunk_insts { $inst getName }]]
puts "trunk: [llength $::trunk_insts] trunk cells placed and kept"
