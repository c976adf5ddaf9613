# Tile power grid

# Join the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre a pattern of strap pairs on the core
# Both end straps then sit equally near the core's edges, so no rail runs far beyond its last strap.
proc centred_offset {length pitch width spacing} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(($length - $pair) / $pitch) + 1}]
  return [format %.3f [expr {($length - ($count - 1) * $pitch - $pair) / 2.0}]]
}
set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($unit)}]
set core_height [expr {[$core dy] / double($unit)}]

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
# The tile's share of the static drop is 0.3%, fed at its M6 pins. At 45 mW (slow corner, inputs
# toggling 0.1 a clock) the kit's stock pattern (M5 0.12 um and M6 0.288 um, both 5.4 um apart)
# dropped 1.04%, mostly beyond the last M5 strap. Centred M5 straps of 0.216 um and M6 straps of
# 0.16 um, both 2.7 um apart, dropped 0.25% and take 19% of M5 and 15% of M6. The top's M7 straps
# land on the M6 pins, which run east to west across the whole tile.
set m5_pitch 2.7
set m6_pitch 2.7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch $m5_pitch \
  -offset [centred_offset $core_width $m5_pitch 0.216 0.072]
add_pdn_stripe -grid tile -layer M6 -width 0.16 -spacing 0.096 -pitch $m6_pitch \
  -offset [centred_offset $core_height $m6_pitch 0.16 0.096]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
