# gatesyn synthesis script

# Read the settings
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synthesis: $top from [llength $sources] files"

# Read the slow corner, the first Vt sets the units
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Price leakage
# Weigh the faster Vt flavours up, so that RVT stays the usual choice off the late paths.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep registers as written
# Sign-off pairs every register with the RTL, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design without its assertions
# An assertion whose action writes a variable (a check that notes the first reset) is otherwise
# refused; synthesis builds no assertion either way.
foreach macro $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $macro
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -ignore_assertions {*}$parameters -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Synthesize
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Write the reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt

# Count cells by type and by Vt
set types {}
set flavours {}
set total 0
set usage [open $reports/synth_cells.txt]
foreach line [split [read $usage] "\n"] {
  if {![regexp {^\s+([0-9]+)\s+[0-9.]+\s+([A-Za-z0-9]+?)(x[0-9p]+(f|DC)?)?_ASAP7_75t_(R|L|SL)$} $line -> count type size suffix flavour]} continue
  dict incr types $type $count
  dict incr flavours $flavour $count
  incr total $count
}
close $usage
set summary [open $reports/synth_summary.txt w]
puts $summary "cells $total"
dict for {flavour count} $flavours {
  puts $summary [format "vt %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts $summary [format "type %-8s %6d" $type $count]
}
close $summary

# Write the netlist
write_netlist $netlist
puts "synthesis: wrote $netlist"
