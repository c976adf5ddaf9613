# Placed views for sign-off and equivalence

# Read the placed design
foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}
read_db $::env(VIEW_DESIGN)
set block [ord::get_db_block]

# Write the DEF and the netlist
write_def $::env(VIEW_DEF)
set removed_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(VIEW_REMOVED_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend removed_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $removed_cells $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_DEF) and $::env(VIEW_NETLIST)"

# Write the netlist again without the named ports
set dropped 0
foreach bterm [$block getBTerms] {
  foreach port $::env(VIEW_REMOVED_PORTS) {
    if {[string match "$port\\\[*" [$bterm getName]] || [$bterm getName] eq $port} {
      odb::dbBTerm_destroy $bterm
      incr dropped
      break
    }
  }
}
write_verilog -remove_cells $removed_cells $::env(VIEW_NETLIST_WITHOUT)
puts "views: wrote $::env(VIEW_NETLIST_WITHOUT) without $dropped ports"
