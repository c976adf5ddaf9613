# Tile floorplan hook

source $::env(IRC_ROOT)/flow/common/pins.tcl
source $::env(IRC_ROOT)/flow/common/scan.tcl

# Feeder port on the south edge, which faces the spine, on vertical M5
# The clock, reset, scan and index pins sit between the bank port and the result port.
set feeder_side [concat \
  [port_names {feed_*}] \
  [port_names {bank_*}] \
  [port_names {clk rst_n scan_en scan_in* scan_out* tile_index*}] \
  [port_names {sol_*}]]
place_edge_pins bottom M5 $feeder_side

# Pivot chain on the short edges on horizontal M4, in from the west and out to the east
place_edge_pins left M4 [port_names {piv_in_*}]
place_edge_pins right M4 [port_names {piv_out_*}]
check_pins_placed

# Swap in scan flops
scan_swap scan_en
