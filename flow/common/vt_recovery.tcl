# Threshold voltage recovery

# Read both corners and the routed design
define_corners slow fast
foreach library $::env(VT_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(VT_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
foreach lef $::env(VT_LEF) {
  read_lef $lef
}
read_db $::env(VT_DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(VT_WORK)

# Fill the rows before the extraction
# Decap cells carry metal of their own, which took 7 ps of setup at the top once extracted.
# Filler cells take the flavour of their neighbours, so the rows are filled again after the swaps.
set filling [expr {[info exists ::env(VT_FILL_CELLS)] && $::env(VT_FILL_CELLS) ne ""}]
proc fill_rows {} {
  remove_fillers
  filler_placement $::env(VT_FILL_CELLS)
  global_connect
  check_placement
}
if {$filling} {
  fill_rows
}

# Extract the wires for both corners
# A swap keeps the cell's footprint and pins, so these wires hold for the swaps.
source $::env(VT_RC)
proc extract {name} {
  extract_parasitics -ext_model_file $::env(VT_RULES)
  write_spef $::env(VT_WORK)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VT_WORK)/$name.spef
  }
}
extract before

# Read the functional constraints behind the tree
# The flow's mode, with scan_en free, read 7 ps more setup slack than the functional mode at the
# top after the swaps, since a flop's clock to output arcs depend on scan_en. So the swaps are
# judged in the functional mode, and the stage's checks then fail on a violation in any mode.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]

# Count cells by flavour
# Taps, fill and decap cells are left out, and so are macros.
proc flavour_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [join [lmap flavour {SL L R} { format "%s %d (%.1f%%)" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}] }] ", "]
}

# Note the timing and the electrical checks to keep
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slews_before [sta::max_slew_violation_count]
set caps_before [sta::max_capacitance_violation_count]
set setup_floor [expr {min($setup_before, $::env(VT_SETUP_MARGIN))}]
set hold_floor [expr {min($hold_before, $::env(VT_HOLD_MARGIN))}]
puts "vt: before setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps, $slews_before slew and $caps_before capacitance violations"
puts "vt: before setup at the slow corner [format %.1f [worst_slack -max -corner slow]] ps, hold at the fast corner [format %.1f [worst_slack -min -corner fast]] ps"
puts "vt: before [flavour_counts]"
puts "vt: setup kept at [format %.1f $setup_floor] ps or more, hold at [format %.1f $hold_floor] ps or more"

# Worst setup slack through the pins of a cell
# A cell that no path passes reads as untimed.
set untimed 1e9
proc pin_slack {pins} {
  set worst $::untimed
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Check the whole design against the floors
proc design_holds {} {
  expr {[worst_slack -max] >= $::setup_floor - 0.01 && [worst_slack -min] >= $::hold_floor - 0.01
        && [sta::max_slew_violation_count] <= $::slews_before
        && [sta::max_capacitance_violation_count] <= $::caps_before}
}

# Find the next flavour up
set next_flavour [dict create SL L L R]
proc higher_master {inst} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} {
    return NULL
  }
  $::db findMaster ${base}_ASAP7_75t_[dict get $::next_flavour $flavour]
}

# Tell clock network cells
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set swap_log [open $::env(VT_WORK)/swaps.txt w]

# Move the clock gates and clock tree cells from SLVT to LVT
# Such a cell shifts the clock of every register behind it, so each move is judged on the whole
# design and undone where setup or hold falls below its floor.
set clock_moves 0
set clock_kept 0
if {$::env(VT_CLOCK_CELLS)} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
    if {![string match ICG* $name] && ![drives_clock $inst]} continue
    set master [$inst getMaster]
    $inst swapMaster [higher_master $inst]
    if {[design_holds]} {
      incr clock_moves
      puts $swap_log "[$inst getName] $name [[$inst getMaster] getName] clock"
    } else {
      $inst swapMaster $master
      incr clock_kept
    }
  }
  puts "vt: $clock_moves clock cells moved from SLVT to LVT, $clock_kept kept for timing"
}

# Gather the cells that may move
# Clock gates, clock tree cells, macros and physical cells stay as they are. So do untimed cells:
# the scan_en tree is constant in the functional mode but timed in the flow's mode.
proc candidates {flavour} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$flavour $name]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} continue
    if {[higher_master $inst] eq "NULL" || [drives_clock $inst]} continue
    set pins [get_pins -of_objects [get_cells [$inst getName]]]
    set slack [pin_slack $pins]
    if {$slack >= $::setup_floor && $slack < $::untimed} {
      lappend found [list $slack $inst $pins]
    }
  }
  lsort -real -decreasing -index 0 $found
}

# Keep or undo a group of swaps
# The whole design is judged after each group. A group that breaks a floor is halved until the
# swaps that break it are found and undone.
proc undo {group} {
  foreach move [lreverse $group] {
    lassign $move inst from
    $inst swapMaster $from
  }
}
proc redo {group} {
  foreach move $group {
    lassign $move inst from to
    $inst swapMaster $to
  }
}
proc settle {group} {
  if {![llength $group]} {
    return 0
  }
  if {[design_holds]} {
    foreach move $group {
      lassign $move inst from to
      puts $::swap_log "[$inst getName] [$from getName] [$to getName]"
    }
    return [llength $group]
  }
  if {[llength $group] == 1} {
    undo $group
    return 0
  }
  set half [expr {[llength $group] / 2}]
  set first [lrange $group 0 [expr {$half - 1}]]
  set second [lrange $group $half end]
  undo $second
  set kept [settle $first]
  redo $second
  incr kept [settle $second]
  return $kept
}

# Swap each cell one flavour up, most slack first
# A swap stands when every path through the cell keeps the setup floor.
set group_size 200
foreach flavour {SL L} {
  set tried 0
  set swapped 0
  set group {}
  foreach candidate [candidates $flavour] {
    lassign $candidate slack inst pins
    if {[pin_slack $pins] < $setup_floor + 1.0} continue
    set master [$inst getMaster]
    set higher [higher_master $inst]
    $inst swapMaster $higher
    if {[pin_slack $pins] < $setup_floor} {
      $inst swapMaster $master
      continue
    }
    lappend group [list $inst $master $higher]
    if {[llength $group] >= $group_size} {
      incr tried [llength $group]
      incr swapped [settle $group]
      set group {}
    }
  }
  incr tried [llength $group]
  incr swapped [settle $group]
  puts "vt: $swapped cells moved up from $flavour, [expr {$tried - $swapped}] undone on the whole design's timing"
  puts "vt: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}
close $swap_log

# Fill the rows again and extract the result
if {$filling} {
  fill_rows
  extract after
}

# Time the result and keep it
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts "vt: after setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts "vt: after setup at the slow corner [format %.1f [worst_slack -max -corner slow]] ps, hold at the fast corner [format %.1f [worst_slack -min -corner fast]] ps"
puts "vt: after [flavour_counts]"
if {$setup_after < $setup_floor - 0.01 || $hold_after < $hold_floor - 0.01} {
  error "vt: timing fell below its floors"
}
write_db $::env(VT_RESULT)
puts "vt: wrote $::env(VT_RESULT)"
