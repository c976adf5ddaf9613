# Top power grid

source $::env(IRC_ROOT)/flow/irc_top/outline.tcl
set outline [outline::derive $::env(TOP_TILE_LEF)]

# Join the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 in the spine and the channels, supply pins on M9
# The M9 straps are the block's supply pins, which the bumps above them feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Set the M6 straps midway between the spine's edges
# A strap that straddles a tile's feeder edge ends the M5 straps right where the tile's pins are
# reached, and the router then leaves end-of-line and spacing faults along the whole edge.
set strap_base [expr {[dict get $outline spine_low] - [lindex [dict get $outline core] 1] + 1.35}]
set strap_offset [format %.3f [expr {fmod($strap_base, 2.7)}]]
puts "power grid: M6 straps at offset $strap_offset um, midway between straps at the south row's edge"
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset $strap_offset

# Straps on M7 over the whole die
# They cross every tile's M6 supply pins and carry the spine's M6 straps up to the mesh.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.2

# Mesh of M8 and M9, the M8 straps denser over the spine
# The mesh carries no signal. The ten SRAMs and the spine's logic draw most of their current
# within the spine, so its horizontal straps take the widest M8 (2 um, which must keep 1 um apart)
# on a 6 um pitch, two thirds of the layer against two fifths over the tiles.
set mesh_pitch 8.0
set core_low [lindex [dict get $outline core] 1]
proc mesh_band {low high width pitch base} {
  set first [expr {ceil(($low - $base) / $pitch) * $pitch + 1.0}]
  set count [expr {int(($high - $base - $first - $pitch / 2 - $width) / $pitch) + 1}]
  add_pdn_stripe -grid top -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $first -number_of_straps $count
}
mesh_band $core_low [dict get $outline spine_low] 1.6 $mesh_pitch $core_low
mesh_band [dict get $outline spine_low] [dict get $outline spine_high] 2.0 6.0 $core_low
mesh_band [dict get $outline spine_high] [lindex [dict get $outline core] 3] 1.6 $mesh_pitch $core_low
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 2.0

# Connect the layers
# The default cut arrays between M6 and M7 and between M8 and M9 break the via spacing rules, so
# their cuts keep a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on each tile's M6 supply pins
define_pdn_grid -macro -cells irc_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the SRAMs' M4 supply pins through M5 and M6 straps of their own
define_pdn_grid -macro -cells {fakeram_256x64 fakeram7_128x64} -name sram -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
