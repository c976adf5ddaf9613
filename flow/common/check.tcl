# Placed design checks

# Every finding is one line "check: NAME pass|fail|figure TEXT" on standard output, and
# flow/check_log.sh reads the whole log of this session.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set results $::env(CHECK_RESULTS)
proc finding {name verdict text} {
  puts "check: $name $verdict $text"
}

# Read the libraries of both corners
define_corners slow fast
foreach library $::env(CHECK_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(CHECK_FAST_LIBERTY) {
  read_liberty -corner fast $library
}

# Read the placed design and the committed constraints
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
if {[string match *.odb $::env(CHECK_DESIGN)]} {
  read_db $::env(CHECK_DESIGN)
} else {
  read_def $::env(CHECK_DESIGN)
}
puts "check: reading $::env(CHECK_SDC) in mode $mode"
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Check the constraints for gaps
with_output_to_variable gaps { check_setup -verbose }
set gap_lines {}
foreach line [split $gaps "\n"] {
  if {[string trim $line] ne ""} {
    lappend gap_lines $line
  }
}
if {[llength $gap_lines]} {
  finding constraints fail "check_setup reported [llength $gap_lines] lines, the first 40 follow"
  foreach line [lrange $gap_lines 0 39] {
    puts "  $line"
  }
} else {
  finding constraints pass "check_setup is clean"
}

# Check the macros
set macros 0
set bad_macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "[$inst getName] not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] outside the core"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_macros "[$inst getName] turned [$inst getOrient]"
  }
}
if {[llength $bad_macros]} {
  finding macros fail [join $bad_macros "; "]
} else {
  finding macros pass "$macros macros placed legally"
}

# Check the cell placement
if {[catch { check_placement -verbose } message]} {
  finding placement fail $message
} else {
  finding placement pass "legal"
}

# Check every supply pin of every cell
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  finding supplies fail "[llength $open_supplies] supply pins unconnected: [lrange $open_supplies 0 9]"
} else {
  finding supplies pass "every cell's supply pins are connected"
}

# Check the grid of each supply
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch { check_power_grid -net [$net getName] } message]} {
    finding grid fail "[$net getName]: $message"
  } else {
    finding grid pass "[$net getName] is connected"
  }
}

# Count cells by Vt and measure utilization
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($unit) / $unit}]
finding cells figure $cells
finding utilization figure [format %.1f [expr {100.0 * $cell_area / $core_area}]]
dict for {flavour count} $counts {
  finding vt_$flavour figure [format %.1f [expr {100.0 * $count / $cells}]]
}

# Report timing
if {$mode ne "shift"} {
  finding setup_wns figure [format %.1f [worst_slack -max]]
  finding setup_tns figure [format %.1f [total_negative_slack -max]]
  finding hold_wns figure [format %.1f [worst_slack -min]]
  report_checks -path_delay max -group_path_count 20 -format end > $results/paths_end_$mode.txt
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $results/paths_$mode.txt
  report_checks -path_delay min -group_path_count 10 > $results/hold_paths_$mode.txt
}
