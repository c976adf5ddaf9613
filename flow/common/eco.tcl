# Timing ECO on a routed database

# Read both corners and the routed design
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
foreach lef $::env(ECO_LEF) {
  read_lef $lef
}
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
file mkdir $::env(ECO_WORK)

# Fill the rows before the first extraction
# The decap cells' own metal slows the wires beside them, by about 10 ps at the top, so the design is
# timed as it will be filled.
remove_fillers
filler_placement $::env(ECO_FILL_CELLS)

# Extract the wires and time the design
proc time_routed {name} {
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $::env(ECO_WORK)/$name.spef
  read_spef $::env(ECO_WORK)/$name.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "eco: $name setup [format %.1f $setup] ps, hold [format %.1f $hold] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  return [list $setup $hold]
}
source $::env(ECO_RC)
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_WORK)/before.spef
read_spef $::env(ECO_WORK)/before.spef

# Read the constraints of the flow's mode behind the tree
# The flow's mode leaves scan_en free, so it holds the functional paths and the shift paths together.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts "eco: before setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $capacitances capacitance violations"

# Keep the routed design when it keeps its setup and hold margins
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
if {$setup >= $setup_margin && $hold >= $hold_margin && !$slews && !$capacitances} {
  write_db $::env(ECO_RESULT)
  puts "eco: no violation, routed design kept"
  exit
}

# Note each net's pins and places
# A net whose pins change or move loses its detailed wires, so that the router lays them again.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]

# Repair slew and load, then setup, then hold, on the extracted wires
# The routed wires can leave a long net over its limit, such as a pivot chain hop into a tile's pin,
# whose limit the tile's timing view sets.
remove_fillers
set_dont_use $::env(ECO_DONT_USE)
global_route -start_incremental
if {$slews || $capacitances} {
  repair_design
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
source [file join [file dirname [info script]] .. .. tools layout_hold.tcl]
repair_hold_missed $hold_margin
detailed_placement
global_route -end_incremental

# Clear the wires of every changed net
set after [net_shapes]
set cleared 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr cleared
}
puts "eco: $cleared nets changed"

# Route the changed nets, then fill the rows again
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 0
set violations [llength [regexp -all -inline -line {^violation type:} [read [open $::env(ECO_WORK)/route_drc.rpt]]]]
if {$violations} {
  error "eco: $violations router violations in $::env(ECO_WORK)/route_drc.rpt"
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Time the repaired design and keep it
time_routed after
write_db $::env(ECO_RESULT)
puts "eco: wrote $::env(ECO_RESULT)"
