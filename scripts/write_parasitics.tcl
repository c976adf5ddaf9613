# Placed netlist and parasitics

# Read the design
foreach lef $::env(LEVEL_LEF) {
  read_lef $lef
}
foreach library $::env(LEVEL_LIBERTY) {
  read_liberty $library
}
read_db $::env(LEVEL_DESIGN)
puts "parasitics: read $::env(LEVEL_DESIGN)"

# Write the netlist without taps, fill and decap, which have no pins
set removed_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend removed_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $removed_cells $::env(LEVEL_NETLIST)
puts "parasitics: wrote $::env(LEVEL_NETLIST)"

# Estimate the wires from the placement
# A routed level takes its extracted SPEF instead, so this runs on placed levels only.
source $::env(LEVEL_RC)
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
puts "parasitics: wrote $::env(LEVEL_SPEF) from the placement"
