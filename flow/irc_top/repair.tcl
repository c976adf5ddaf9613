# Top repair before legalization

# Keep the flow's cell choices
# The stage that runs this hook sets no cells apart, so the repair would reach for them.
set_dont_use $::env(DONT_USE_CELLS)

# Hold the port nets from here on
# Every port must meet a buffer, not logic. The repairs' buffer removal once took the input buffers
# of res_data[50] and res_data[95] away, and after a hold of this stage alone a later repair took
# res_data[18]'s, each leaving an XOR gate on the pin. The nets between the ports and their buffers
# therefore stay as they are in every later stage. The supply nets take every new cell, the clock ports
# their trees and the scan ports the chains' stitching and the views without scan, so those stay free.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $name ni {clk reg_clk} && ![string match scan_* $name]} {
    $net setDoNotTouch 1
  }
}

# Repair setup on the placed netlist
# Timing-driven placement alone leaves the feeders' arithmetic and the bank reads at the far ends
# of the spine short of the period, so the repair runs here, ahead of the legalizer that ends the stage.
estimate_parasitics -placement
repair_timing_helper -setup
