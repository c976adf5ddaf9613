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
