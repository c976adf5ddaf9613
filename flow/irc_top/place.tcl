# Top placement hook

source $::env(IRC_ROOT)/flow/common/scan.tcl
source $::env(IRC_ROOT)/flow/irc_top/scan.tcl

# Sort the top's scan flops by clock
set domains [dict create clk {} reg_clk {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked by $port"
  }
  dict lappend domains $port [concat [list $inst] [scan_centre $inst]]
}
puts "scan: [llength [dict get $domains clk]] clk flops and [llength [dict get $domains reg_clk]] reg_clk flops"

# Stitch the clk chains, then the reg_clk chain after them
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first $::env(SCAN_FIRST_CHAIN)
set count $::env(SCAN_CLK_CHAINS)
stitch_chains [dict get $domains clk] $first $count $::env(SCAN_AVOID_LAST) $report
stitch_chains [dict get $domains reg_clk] [expr {$first + $count}] 1 $::env(SCAN_AVOID_LAST) $report
close $report
puts "scan: [scan_remove_idle_ties] idle tie cells removed"
global_connect
estimate_parasitics -placement

# Buffer every signal port that the placer's repairs left on logic
# Timing-driven placement may take a port's buffer away (the input buffer of res_valid in the first
# top of release 1.3), and every port must meet a buffer. repair.tcl then holds these nets.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk reg_clk} || [string match scan_* $name]} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* $master_name]} {
      set buffered 0
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* $master_name]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set buffer_name "[string tolower [$bterm getIoType]]_port_[regsub -all {[^A-Za-z0-9]} $name _]"
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_port
  puts "place: $name buffered again by $buffer_name"
  incr port_buffers
}
puts "place: $port_buffers ports buffered again"
estimate_parasitics -placement
