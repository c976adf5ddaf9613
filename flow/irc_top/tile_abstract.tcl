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

# Time the tile as placed
# The constraints come without their driving cells, so that no port arc carries a driver's delay.
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
estimate_parasitics -placement

# Write the timing view of this corner
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) -cell_name $name $::env(ABSTRACT_LIBERTY_OUT)
puts "abstract: wrote $::env(ABSTRACT_LIBERTY_OUT)"

# Write the outline, pins and blockages once
if {[info exists ::env(ABSTRACT_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF_OUT)
  puts "abstract: wrote $::env(ABSTRACT_LEF_OUT)"
}
