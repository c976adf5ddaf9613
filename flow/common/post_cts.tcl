# Clock tree hook

# Read the constraints again behind the tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
source $::env(IRC_ROOT)/tools/layout_hold.tcl
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
