# Clock insertion delay and skew check

source [file join [file dirname [info script]] flat_design.tcl]
set limit_insertion $::env(CHECK_INSERTION_LIMIT_PS)
set limit_skew $::env(CHECK_SKEW_LIMIT_PS)
set passed 0
set failed 0
proc judge {ok text} {
  upvar passed passed failed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# Plant a fault
# A late spine adds 700 ps ahead of every flop. A slow cell ahead of one flop's clock pin
# spreads the arrivals.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "late-spine"} {
  set_clock_latency -source 700.0 [all_clocks]
  puts "flat: fault planted: 700 ps of source latency on every clock"
}
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "slow-leaf"} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver]} break
  }
  set cell [get_cells -of_objects $driver]
  set_timing_derate -cell_delay -late 20.0 $cell
  puts "flat: fault planted: cell [get_full_name $cell] ahead of [get_full_name $pin] 20 times slower"
}

# Collect the flops' clock pins at the slow corner, macros aside
# The SDC's 5% derates apply: the early arrival carries 0.95 and the late arrival 1.05.
set report [open $::env(CHECK_ARRIVALS) w]
puts $report "# clock pin, clock, earliest early arrival, latest late arrival (ps)"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set earliest ""
  set latest ""
  set count 0
  set unclocked 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      incr unclocked
      continue
    }
    puts $report "[get_full_name $pin] $clock_name [format %.1f $early] [format %.1f $late]"
    incr count
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    judge 0 "clock $clock_name reaches no flop"
    continue
  }

  # Judge the insertion delay and the spread of arrivals
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts "clock $clock_name: $count flops, earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
  puts "clock $clock_name: latest [format %.1f $insertion] ps at [lindex $latest 1]"
  judge [expr {$unclocked == 0}] "clock $clock_name: every flop's clock pin has an arrival ($unclocked without)"
  judge [expr {$insertion <= $limit_insertion}] \
    "clock $clock_name: insertion delay [format %.1f $insertion] ps against at most $limit_insertion ps"
  judge [expr {$skew <= $limit_skew}] \
    "clock $clock_name: skew [format %.1f $skew] ps (latest late less earliest early) against at most $limit_skew ps"
}
close $report
puts "flat: arrivals of every flop in $::env(CHECK_ARRIVALS)"
report_clock_latency -digits 1
puts "$passed passed, $failed failed"
