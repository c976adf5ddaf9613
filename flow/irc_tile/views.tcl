# Routed tile views

# Read one corner and the routed tile
foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DESIGN)
set name [[ord::get_db_block] getName]
puts "views: corner $::env(VIEW_CORNER) of $name"

# Load the extracted wires, then the constraints behind the tree
# The constraints come without their driving cells, so that no port arc carries a driver's delay.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIBERTY_OUT)
puts "views: wrote $::env(VIEW_LIBERTY_OUT)"

# Write the outline, pins and blockages once
if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
  puts "views: wrote $::env(VIEW_LEF_OUT)"
}
