# Top clock tree hook

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Collect the register tree's leaf buffers outside the clock gates
# The walk starts at the trunk's root and passes buffers alone, so that every leaf found carries
# the free-running clock.
set leaves {}
set queue [list [[[$block findInst clock_trunk_root] findITerm Y] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set drives_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match SDFH* $master_name]} {
      set drives_flop 1
    }
  }
  if {$drives_flop} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
if {![llength $leaves]} {
  error "clock leaves: the register tree has no free-running leaf"
}

# Hang each SRAM clock pin on a leaf buffer of its own
# The new buffer is a sibling of the nearest free-running leaf: it hangs on that leaf's input net,
# so that the SRAM is clocked with the registers around it, and stands beside the SRAM's pin.
set leaf_cell $::env(TRUNK_TAP_CELL)
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer_name "clock_leaf_[regsub -all {[^A-Za-z0-9]} [regsub {\.u_ram$} $name {}] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] $buffer_name]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock leaves: %s hangs beside %s, %.1f um from its pin" $name [$nearest getName] \
    [expr {$best / double($unit)}]]
}
global_connect

# Legalize the new buffers, then repair behind the finished tree
detailed_placement
source $::env(IRC_ROOT)/flow/common/post_cts.tcl
