# Tile column balance on global routes

# Repair hold at missed endpoints alone in the global route's repair
source $::env(IRC_ROOT)/tools/layout_hold.tcl

# Route once to price the trunk's real runs
# The estimates at the tree gave every column the same arrival, but the routed root reached the
# west branch about 12 ps after the east one in the first routed top. This route is thrown away by
# the stage's own.
global_route -congestion_iterations 30 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Measure each column's latest tile clock pin
proc column_arrival {tap} {
  set late 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $tap/Y]] -filter "direction == input"] {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return $late
}
set taps [lmap column {0 1 2 3} { string cat clock_tap_tile $column }]
set latest 0.0
foreach tap $taps {
  set latest [expr {max($latest, [column_arrival $tap])}]
}

# Slow each earlier column's tap until its pins meet the latest column's
# The taps go down in drive strength one size at a time, and each keeps the size that brings its
# pins closest.
foreach tap $taps {
  set best [get_property [get_cells $tap] ref_name]
  set gap [expr {$latest - [column_arrival $tap]}]
  set before $gap
  unset_dont_touch [get_cells $tap]
  foreach size $::env(TRUNK_TAP_SIZES) {
    replace_cell $tap $size
    estimate_parasitics -global_routing
    set next [expr {$latest - [column_arrival $tap]}]
    if {abs($next) < abs($gap)} {
      set gap $next
      set best $size
    }
  }
  replace_cell $tap $best
  set_dont_touch [get_cells $tap]
  puts [format "columns: %s is %s, %.1f ps before the latest column, was %.1f" $tap $best $gap $before]
}

# Legalize the resized taps
detailed_placement
