# Tile abstract views

# Read one corner and the placed tile
foreach lef $::env(ABSTRACT_LEF) {
  read_lef $lef
}
foreach library $::env(ABSTRACT_LIBERTY) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DESIGN)
puts "abstract: corner $::env(ABSTRACT_CORNER) of [[ord::get_db_block] getName]"

# Time the tile as placed, behind its tree once it has one
# The constraints come without their driving cells, so that no port arc carries a driver's delay.
# With the tree in place, the view carries its insertion delay, which the top's trunk balances.
set tree_built [expr {[info exists ::env(ABSTRACT_CLOCK_TREE_BUILT)] && $::env(ABSTRACT_CLOCK_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
source $::env(ABSTRACT_RC)
estimate_parasitics -placement
read_sdc $::env(ABSTRACT_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the timing view of this corner
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) -cell_name $name $::env(ABSTRACT_LIBERTY_OUT)
puts "abstract: wrote $::env(ABSTRACT_LIBERTY_OUT)"

# Write the outline, pins and blockages once
if {[info exists ::env(ABSTRACT_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF_OUT)
  puts "abstract: wrote $::env(ABSTRACT_LEF_OUT)"
}
