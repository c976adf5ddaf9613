# Constraints of one mode for hand-off

# Read the routed design at the slow corner
foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)
puts "mode sdc: mode $::env(SIGNOFF_MODE) of [[ord::get_db_block] getName]"

# Resolve the constraints behind the tree
# The committed file picks its mode from the environment and counts port budgets from the mean clock
# arrival, so the hand-off copy is written out resolved, with the reference pins it found.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
puts "mode sdc: wrote $::env(VIEW_SDC_OUT)"
