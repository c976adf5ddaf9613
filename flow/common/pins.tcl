# Pin placement procedures

# List port names by patterns, buses in index order
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "port_names: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along one die edge
# The names are placed in list order, west to east or south to north, with margin um free at both ends.
proc place_edge_pins {edge layer names {margin 1.0}} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low [expr {[$die xMin] / double($unit)}]
  set y_low [expr {[$die yMin] / double($unit)}]
  set x_high [expr {[$die xMax] / double($unit)}]
  set y_high [expr {[$die yMax] / double($unit)}]
  if {$edge in {bottom top}} {
    set start [expr {$x_low + $margin}]
    set span [expr {$x_high - $x_low - 2 * $margin}]
  } else {
    set start [expr {$y_low + $margin}]
    set span [expr {$y_high - $y_low - 2 * $margin}]
  }
  set step [expr {$span / [llength $names]}]
  puts "pins: [llength $names] on the $edge edge ($layer), [format %.3f $step] um apart"

  # Place each pin at its share of the edge
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along $y_low] }
      top { set location [list $along $y_high] }
      left { set location [list $x_low $along] }
      right { set location [list $x_high $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Fail on any port left unplaced
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place: [lrange $missing 0 9]"
  }
  puts "pins: every port placed"
}
