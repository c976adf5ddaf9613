# Placement repair hook

# Repair setup before the clock tree
# Long wires from the operand registers cost up to 70 ps at placement, which the tree's repair would
# meet only with hold buffers in the way. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
