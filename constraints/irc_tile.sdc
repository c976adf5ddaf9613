# Tile constraints

# Pick the mode
# The flow runs without a mode: scan_en stays free there, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "irc_tile.sdc: unknown mode $mode"
}

# Compute clock
if {$mode eq "shift"} {
  set period 10000.0
  set setup_margin 150.0
} else {
  set period 941.0
  set setup_margin 28.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
if {$mode eq "func"} {
  # Hold scan_en low in functional mode, so that the flops capture their functional data.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold scan_en high in shift mode, so that every flop shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# Neighbour tiles and the spine drive and load every port like the top's own ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Hold every output's slew well inside a neighbour's input limit
# An output drives the next tile's input pin straight across the channel, and that pin's limit in the
# tile's timing view is 320 ps. An output buffer left far inside the tile reached 313 ps at the top
# through its own wire.
set_max_transition 160.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports
# Every port but scan_en meets a register inside the tile. Each side of a hop (tile to tile, tile
# to spine register) keeps 40% of the period inside its own tile, so the port delay is 60% of the
# period. The hop then leaves 20% of the period for the channel wire and the skew between tiles.
set port_share 0.60
if {$mode eq "shift"} {
  set port_share 0.50
}
set port_delay [expr {$port_share * $period}]

# Feeder side: feed bus, bank port, result port
set feeder_inputs [get_ports {feed_valid feed_tag[*] feed_data[*] bank_rdata[*] bank_yield sol_relay_credit sol_grant sol_grant_slot}]
set feeder_outputs [get_ports {feed_credit[*] bank_ce bank_we bank_addr[*] bank_wdata[*] sol_valid sol_output sol_slot sol_column[*] sol_data[*] sol_exponent[*] sol_last sol_clamp}]
set_input_delay {*}$outside -max $port_delay $feeder_inputs
set_input_delay {*}$outside -min 0.0 $feeder_inputs
set_output_delay {*}$outside -max $port_delay $feeder_outputs
set_output_delay {*}$outside -min 0.0 $feeder_outputs

# Pivot chain: piv_in_ on the west edge, piv_out_ on the east edge
set chain_inputs [get_ports {piv_in_valid piv_in_tag[*] piv_in_data[*] piv_out_credit[*]}]
set chain_outputs [get_ports {piv_out_valid piv_out_tag[*] piv_out_data[*] piv_in_credit[*]}]
set_input_delay {*}$outside -max $port_delay $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max $port_delay $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# Reset and tile index
set control_inputs [get_ports {rst_n tile_index[*]}]
set_input_delay {*}$outside -max $port_delay $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Scan chains
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en is the one unregistered input and fans out to every flop and clock gate. The flow leaves
# it free and times it from the clock edge, which gives it a buffer tree with most of the period to
# spare. In both modes it is held, so its budget there is that of the other ports.
if {$mode eq "flow"} {
  set enable_delay 0.0
} else {
  set enable_delay $port_delay
}
set_input_delay {*}$outside -max $enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
