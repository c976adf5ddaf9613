# Typical corner power of a routed level

# Read the typical corner and the routed design
foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_DESIGN)
puts "power: $::env(POWER_LABEL): $::env(POWER_DESIGN)"

# Load the extracted wires
source $::env(POWER_RC)
extract_parasitics -ext_model_file $::env(POWER_RULES)
file mkdir $::env(POWER_WORK)
write_spef $::env(POWER_WORK)/$::env(POWER_LABEL).spef
read_spef $::env(POWER_WORK)/$::env(POWER_LABEL).spef

# Read the functional constraints behind the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Set the default activity
# No activity file comes out of the flow, so every input toggles at the stated rate per clock
# cycle and the timer carries it through the logic.
set_power_activity -input -activity $::env(POWER_ACTIVITY) -duty 0.5
puts "power: $::env(POWER_LABEL): input activity $::env(POWER_ACTIVITY) per cycle, propagated"

# Report the power
report_power
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "power: %s: leakage %.2f uW, total %.3f mW (internal %.3f, switching %.3f)" $::env(POWER_LABEL) \
  [expr {$leakage * 1e6}] [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]

# Report the standard cells' leakage apart from the macros'
set macro_leakage 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_leakage [expr {$macro_leakage + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 2]}]
  }
}
puts [format "power: %s: standard cell leakage %.2f uW, macro leakage %.2f uW" $::env(POWER_LABEL) \
  [expr {($leakage - $macro_leakage) * 1e6}] [expr {$macro_leakage * 1e6}]]
