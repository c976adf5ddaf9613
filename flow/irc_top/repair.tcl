# Top repair before legalization

# Keep the flow's cell choices
# The stage that runs this hook sets no cells apart, so the repair would reach for them.
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on the placed netlist
# Timing-driven placement alone leaves the feeders' arithmetic and the bank reads at the far ends
# of the spine short of the period, so the repair runs here, ahead of the legalizer that ends the stage.
estimate_parasitics -placement
repair_timing_helper -setup
