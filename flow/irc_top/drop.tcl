# Spine static drop

# Read the placed top at the typical corner
foreach lef $::env(DROP_LEF) {
  read_lef $lef
}
foreach library $::env(DROP_LIBERTY) {
  read_liberty $library
}
read_db $::env(DROP_DESIGN)
read_sdc $::env(DROP_SDC)
source $::env(DROP_RC)
estimate_parasitics -placement

# Give M8 and M9 their resistance
# The platform leaves both without one, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the spine alone
# The tiles draw nothing here, so that the figure is the spine's own, and each SRAM draws the
# specification's 4 mW, since the kit's views carry no power.
foreach inst [get_cells -filter "ref_name == irc_tile"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.0
}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.004
}
report_power

# Feed each rail at its bump points
set file [open $::env(DROP_SOURCES)]
set text [read $file]
close $file
foreach {net volts} [list VDD $::env(DROP_VOLTS) VSS 0.0] {
  regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body
  set sources [open $::env(DROP_RESULTS)/sources_$net.csv w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $sources "$x,$y,1,$volts"
    incr count
  }
  close $sources
  puts "drop: $net fed at $count points"
  analyze_power_grid -net $net -vsrc $::env(DROP_RESULTS)/sources_$net.csv \
    -voltage_file $::env(DROP_RESULTS)/voltage_$net.csv
}
