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
set block [ord::get_db_block]

# Load the wires of this stage
# Placed and global-routed designs are estimated. A routed design is extracted by the kit's rules,
# and its parasitics reach the timer through a SPEF file.
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]
source $::env(CHECK_RC)
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  *.rules {
    extract_parasitics -ext_model_file $parasitics
    write_spef $results/check_$mode.spef
    read_spef $results/check_$mode.spef
  }
  default {
    read_spef $parasitics
  }
}

# Read the committed constraints, behind the tree once it is built
# Port budgets count from the mean clock arrival at the registers, which the SDC finds only with
# the tree in place and its wires loaded.
set tree_built [expr {[info exists ::env(CHECK_CLOCK_TREE_BUILT)] && $::env(CHECK_CLOCK_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
puts "check: reading $::env(CHECK_SDC) in mode $mode"
read_sdc $::env(CHECK_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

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
# Fill and decap cells count in neither figure, and taps count only in the utilization.
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set counts [dict create R 0 L 0 SL 0]
set cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  incr cells
  if {[string match TAPCELL* $master_name]} continue
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    dict incr counts $flavour
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($unit) / $unit}]
finding cells figure $cells
finding utilization figure [format %.1f [expr {100.0 * $cell_area / $core_area}]]
dict for {flavour count} $counts {
  finding vt_$flavour figure [format %.1f [expr {100.0 * $count / $logic_cells}]]
}

# Report timing
# Shift mode reports hold alone, since its setup has the whole slow period.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$mode ne "shift"} {
  finding setup_wns figure [format %.1f $setup_wns]
  finding setup_tns figure [format %.1f [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 20 -format end > $results/paths_end_$mode.txt
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $results/paths_$mode.txt
}
finding hold_wns figure [format %.1f $hold_wns]
report_checks -path_delay min -group_path_count 10 > $results/hold_paths_$mode.txt

# Judge timing against the stage's floors
if {[info exists ::env(CHECK_SETUP_FLOOR)] && $mode ne "shift"} {
  if {$setup_wns < $::env(CHECK_SETUP_FLOOR) || $hold_wns < $::env(CHECK_HOLD_FLOOR)} {
    finding timing fail "setup [format %.1f $setup_wns] ps against a floor of $::env(CHECK_SETUP_FLOOR), hold [format %.1f $hold_wns] ps against $::env(CHECK_HOLD_FLOOR)"
  } else {
    finding timing pass "setup and hold within the stage's floors"
  }
}

# Measure the clock tree at the flops
# Insertion is the latest late arrival and skew the spread of late arrivals, at the slow corner.
if {$tree_built} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      lappend arrivals $late
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real $arrivals]
    finding clock_insertion figure [format %.1f [lindex $arrivals end]]
    finding clock_skew figure [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  } else {
    finding clock fail "no flop has a clock arrival"
  }
}

# Count the gcells above their derated capacity after the last global route
# The reserve that derating keeps for detailed routing may be dipped into, so this is a figure; the
# stage judges overflow beyond the real tracks from the router's log.
if {[info exists ::env(CHECK_CONGESTION)]} {
  set congested [llength [regexp -all -inline -line {^violation type:} [read [open $::env(CHECK_CONGESTION)]]]]
  finding congested_gcells figure $congested
}

# Count the router's violations
if {[info exists ::env(CHECK_DRC)]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [read [open $::env(CHECK_DRC)]]]]
  finding drc figure $violations
  if {$violations} {
    finding routing fail "$violations violations in $::env(CHECK_DRC)"
  } else {
    finding routing pass "no router violation"
  }
}

# Check the antenna rules on routed wires
if {$parasitics ne "placement"} {
  set antennas [check_antennas]
  if {$antennas} {
    finding antennas fail "$antennas nets break the antenna rules"
  } else {
    finding antennas pass "no net breaks the antenna rules"
  }
}

# Trace each scan chain through the netlist
# From the scan input, buffers and inverters are followed to the one scan flop or scan output that
# the chain report names next.
if {[info exists ::env(CHECK_CHAINS)]} {
  proc next_scan_pins {net out_ports} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getId]]} continue
      dict set seen [$current getId] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] in $out_ports} {
          lappend found "port [$bterm getName]"
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found "flop [$inst getName]"
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }
  set broken {}
  set chain_count 0
  set flop_count 0
  set report [open $::env(CHECK_CHAINS)]
  set chains {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^chain (\d+) \d+ (\S+) (\S+)} $line -> index in_port out_port]} {
      dict set chains $index [dict create in $in_port out $out_port flops {}]
    } elseif {[regexp {^  (\S+)} $line -> name]} {
      dict with chains $index { lappend flops $name }
    }
  }
  close $report
  set out_ports [lmap {index chain} $chains { dict get $chain out }]
  dict for {index chain} $chains {
    incr chain_count
    set net [[$block findBTerm [dict get $chain in]] getNet]
    foreach name [concat [dict get $chain flops] [list ""]] {
      set expected [expr {$name eq "" ? "port [dict get $chain out]" : "flop $name"}]
      set found [next_scan_pins $net $out_ports]
      if {$found ne [list $expected]} {
        lappend broken "chain $index: [llength $found] scan pins reached ([lrange $found 0 2]) where $expected was due"
        break
      }
      if {$name ne ""} {
        incr flop_count
        set net [[[$block findInst $name] findITerm QN] getNet]
      }
    }
  }
  if {[llength $broken]} {
    finding chains fail [join $broken "; "]
  } else {
    finding chains pass "$chain_count chains of $flop_count flops traced from scan input to scan output"
  }
}
