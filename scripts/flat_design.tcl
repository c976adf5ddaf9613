# Flat design across the hierarchy

# Name the corners
set corners $::env(FLAT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(FLAT_[string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $library
  }
}

# Link every level's netlist
# Hardened blocks stay modules of the hierarchy, so that each reads its own SPEF below its instance.
foreach lef $::env(FLAT_LEF) {
  read_lef $lef
}
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat: reading $netlist"
  read_verilog $netlist
}
set blocks [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}]
if {[llength $blocks]} {
  link_design -hier $::env(FLAT_TOP)
} else {
  link_design $::env(FLAT_TOP)
}
puts "flat: linked $::env(FLAT_TOP) with [llength [get_cells -hierarchical *]] cells and [llength $blocks] blocks"

# Apply the timer's settings
if {[info exists ::env(FLAT_TIMER)] && $::env(FLAT_TIMER) ne ""} {
  puts "flat: timer settings from $::env(FLAT_TIMER)"
  source $::env(FLAT_TIMER)
}

# Read the constraints
# A built tree lets the port budgets follow the mean clock arrival.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
puts "flat: reading $::env(FLAT_SDC) in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics of each level and corner, after the SDC's loads
foreach corner $corners {
  set top_spef $::env(FLAT_[string toupper $corner]_SPEF)
  puts "flat: corner $corner reads $top_spef"
  read_spef -corner $corner $top_spef
  foreach block $blocks {
    set block_spef $::env(FLAT_BLOCK_[string toupper $corner]_SPEF)
    puts "flat: corner $corner reads $block_spef below $block"
    read_spef -corner $corner -path $block $block_spef
  }
}
