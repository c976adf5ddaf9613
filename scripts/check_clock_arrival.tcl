# Clock insertion delay and skew check

# Time both corners
# The driver names the slow corner alone; skew is judged at the fast corner too.
set ::env(FLAT_CORNERS) "slow fast"
source [file join [file dirname [info script]] flat_design.tcl]
set limit_insertion $::env(CHECK_INSERTION_LIMIT_PS)
set limit_skew $::env(CHECK_SKEW_LIMIT_PS)
set blocks [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}]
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

# Collect the flops' clock pins, macros aside
set sinks {}
set sink_clocks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell]} continue
    lappend sinks $pin
    lappend sink_clocks [get_name $clock]
  }
}
puts "flat: [llength $sinks] flop clock pins at the corners $corners"

# Read one corner's early and late rising arrival at a pin, in ps
# The report names the clock edge, then the early and the late arrival; a pin that no clock
# reaches gives none.
proc corner_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Read every arrival with the 5% derates
foreach corner $corners {
  puts "flat: arrivals at corner $corner with the derates"
  set index 0
  foreach pin $sinks clock $sink_clocks {
    set derated($corner,$index) [corner_arrival $pin $clock $corner]
    incr index
  }
}

# Read every arrival again without the derates
# The SDC's derates are global; setting them to one keeps the planted cell derate.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner $corners {
  puts "flat: arrivals at corner $corner without the derates"
  set index 0
  foreach pin $sinks clock $sink_clocks {
    set nominal($corner,$index) [lindex [corner_arrival $pin $clock $corner] 1]
    incr index
  }
}

# Write the arrivals of every flop
set report [open $::env(CHECK_ARRIVALS) w]
set header "# clock pin, clock, then at each corner ([join $corners {, }]): arrival without derates, earliest early, latest late (ps)"
puts $report $header
set index 0
foreach pin $sinks clock $sink_clocks {
  set line "[get_full_name $pin] $clock"
  foreach corner $corners {
    set values [concat [list $nominal($corner,$index)] $derated($corner,$index)]
    if {[llength $values] != 3 || [lindex $values 0] eq ""} {
      set values {- - -}
    }
    append line " [join $values { }]"
  }
  puts $report $line
  incr index
}
close $report
puts "flat: arrivals of every flop in $::env(CHECK_ARRIVALS)"

# Name the group of a pin: a tile instance, or the spine
proc pin_group {name blocks} {
  set head [lindex [split $name "/."] 0]
  if {$head in $blocks} {
    return $head
  }
  return spine
}

# Judge each clock at each corner
# Skew is the spread of the late arrival over every flop at one corner, without derates. The
# figure with the derates, latest late less earliest early, mixes both ends of the OCV window
# and is printed for information only.
foreach clock [lsort -unique $sink_clocks] {
  foreach corner $corners {
    set count 0
    set unclocked 0
    set lowest ""
    set highest ""
    set earliest ""
    set latest ""
    array unset group_low
    array unset group_high
    set index 0
    foreach pin $sinks sink_clock $sink_clocks {
      set arrival $nominal($corner,$index)
      set window $derated($corner,$index)
      incr index
      if {$sink_clock ne $clock} continue
      lassign $window early late
      if {![string is double -strict $arrival] || ![string is double -strict $early] || ![string is double -strict $late]} {
        incr unclocked
        continue
      }
      incr count
      set name [get_full_name $pin]
      if {$lowest eq "" || $arrival < [lindex $lowest 0]} {
        set lowest [list $arrival $name]
      }
      if {$highest eq "" || $arrival > [lindex $highest 0]} {
        set highest [list $arrival $name]
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      set group [pin_group $name $blocks]
      if {![info exists group_low($group)] || $arrival < $group_low($group)} {
        set group_low($group) $arrival
      }
      if {![info exists group_high($group)] || $arrival > $group_high($group)} {
        set group_high($group) $arrival
      }
    }
    if {$count == 0} {
      judge 0 "clock $clock at $corner: reaches no flop"
      continue
    }

    # Report the earliest and latest flops and each group's span
    set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
    set mixed [expr {$latest - $earliest}]
    puts "clock $clock at $corner: $count flops, earliest [format %.1f [lindex $lowest 0]] ps at [lindex $lowest 1]"
    puts "clock $clock at $corner: latest [format %.1f [lindex $highest 0]] ps at [lindex $highest 1]"
    foreach group [lsort [array names group_low]] {
      set span [expr {$group_high($group) - $group_low($group)}]
      puts [format "clock %s at %s: group %s from %.1f to %.1f ps, span %.1f ps" \
        $clock $corner $group $group_low($group) $group_high($group) $span]
    }
    puts [format "clock %s at %s: for information, latest late less earliest early with the derates %.1f ps" \
      $clock $corner $mixed]

    # Judge insertion with the late derate, as the budget is set, and skew without derates
    judge [expr {$unclocked == 0}] "clock $clock at $corner: every flop's clock pin has an arrival ($unclocked without)"
    judge [expr {$latest <= $limit_insertion}] [format \
      "clock %s at %s: insertion delay %.1f ps (latest late arrival, with the derate) against at most %s ps" \
      $clock $corner $latest $limit_insertion]
    judge [expr {$skew <= $limit_skew}] [format \
      "clock %s at %s: skew %.1f ps (spread of arrival at one corner, without derates) against at most %s ps" \
      $clock $corner $skew $limit_skew]
  }
}
puts "$passed passed, $failed failed"
