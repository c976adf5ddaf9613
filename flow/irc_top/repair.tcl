# Top repair before legalization

# Repair setup on the placed netlist
# Timing-driven placement alone leaves the feeders' arithmetic short of the period, so the
# repair runs here, ahead of the legalizer that ends the stage.
estimate_parasitics -placement
repair_timing_helper -setup
