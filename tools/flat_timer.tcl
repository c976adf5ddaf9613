# Flat timing session settings

# Time the gates' inputs one by one, as sign-off's timer does
# The layout tool's default slows a gate whose inputs switch in overlapping windows. Flat, the
# tiles' wider clock windows let that add 32 ps to one tile path that the tile alone and sign-off
# read at +27 ps.
set_joint_inputs 0
