# Hold repair at missed endpoints

# Add hold buffers only where an endpoint misses the margin
# Without -hold_missed_only the router's hold repair also pads endpoints that meet the margin, by up
# to 0.6% of the cell area at each call, against coupling and variation that the specification's
# timing leaves out.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Give the stock flow's repairs the same setting
if {[info commands ::repair_timing_helper] ne "" && [info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args -hold_missed_only
  }
}
