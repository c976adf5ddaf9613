# Flat setup or hold check

source [file join [file dirname [info script]] flat_design.tcl]
set corner [lindex $::env(FLAT_CORNERS) 0]
set side $::env(CHECK_SIDE)
set mode $::env(SIGNOFF_MODE)
set delay [expr {$side eq "setup" ? "max" : "min"}]
set passed 0
set failed 0

# Note the nets that the parasitics miss
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split $annotation "\n"] {
  if {[string trim $line] ne ""} {
    puts "flat: $line"
  }
}

# Plant a fault
# A clock uncertainty of twice the longest period fails every constrained path.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  set_clock_uncertainty -$side 20000.0 [all_clocks]
  puts "flat: fault planted: $side uncertainty of 20000 ps on every clock"
}

# Report the worst paths and the slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $::env(CHECK_PATHS)
puts "flat: worst paths in $::env(CHECK_PATHS)"
set text "$side in mode $mode at the $corner corner: worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps"
if {$worst >= 0.0} {
  puts "PASS $text"
  incr passed
} else {
  puts "FAIL $text"
  incr failed
}
puts "$passed passed, $failed failed"
