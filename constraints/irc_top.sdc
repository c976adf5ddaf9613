# Top-level constraints

# Pick the mode
# The flow runs without a mode: scan_en stays free there, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "irc_top.sdc: unknown mode $mode"
}

# Compute clock
if {$mode eq "shift"} {
  set clk_period 10000.0
  set clk_setup_margin 150.0
} else {
  set clk_period 941.0
  set clk_setup_margin 28.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Register clock
if {$mode eq "shift"} {
  set reg_period 10000.0
} else {
  set reg_period 5000.0
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views
# The SRAMs have only a typical view, so their cell delays carry 10% either way, and their setup and hold
# checks 10% more. The timer scales timing checks only by -cell_check: -late scales the setup check at the
# slow corner, -early the hold check at the fast one.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Test mode
if {$mode eq "func"} {
  # Hold scan_en low in functional mode, so that the flops capture their functional data.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold scan_en high in shift mode, so that every flop shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Hold scan_mode high in shift mode, so that both synchronized resets stay released while the chains shift.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Hold scan_mode low outside test, so that the synchronized resets act; the pin is static in a mode.
  set_case_analysis 0 [get_ports scan_mode]
}

# Port drivers and loads
# The estimator and the equalizer abut the spine and drive and load every port alike.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]
proc port_budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Residual and channel streams
set stream_delay 376.0
set test_delay 470.0
if {$mode eq "shift"} {
  set stream_delay 5000.0
  set test_delay 5000.0
}
port_budget $outside_clk $stream_delay \
  [get_ports {res_valid res_data[*] res_last res_noise[*] chn_valid chn_data[*] chn_last}] \
  [get_ports {res_ready chn_ready}]

# Weight stream
set weight_delay 470.0
if {$mode eq "shift"} {
  set weight_delay 5000.0
}
port_budget $outside_clk $weight_delay [get_ports wgt_ready] \
  [get_ports {wgt_valid wgt_data[*] wgt_last wgt_exponent[*]}]

# Tighten the stream outputs in the flow
# The flat design takes its mean clock arrival among the tiles' 150,000 flops, the top alone among its
# own flops. At the slow corner the flat design reads the setup of the stream outputs about 47 ps
# below the top's own, and at the fast corner the hold of the weight outputs about 32 ps below. The
# flow asks its repair for 50 ps more setup and 35 ps more hold at these ports (a negative minimum
# output delay), so that the flat design keeps its margins. The Vt recovery stage, which judges its
# swaps in the functional mode, asks for the same with FLOW_PORT_MARGINS set.
set flow_port_margins [expr {$mode eq "flow" || ($mode eq "func" && [info exists ::env(FLOW_PORT_MARGINS)])}]
if {$flow_port_margins} {
  set_output_delay {*}$outside_clk -max [expr {$stream_delay + 50.0}] [get_ports {res_ready chn_ready}]
  set_output_delay {*}$outside_clk -max [expr {$weight_delay + 50.0}] \
    [get_ports {wgt_valid wgt_data[*] wgt_last wgt_exponent[*]}]
  set_output_delay {*}$outside_clk -min -35.0 [get_ports {wgt_valid wgt_data[*] wgt_last wgt_exponent[*]}]
}

# Register port
set register_delay 2750.0
if {$mode eq "shift"} {
  set register_delay 5000.0
}
port_budget $outside_reg $register_delay \
  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
  [get_ports {reg_ack reg_rdata[*]}]

# Scan chains
# Chains 0 to 31 run through the tiles and 32 to 34 through the top's clk flops. Chain 35 holds
# the top's reg_clk flops, since no chain mixes the two clocks.
set clk_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_chains $chain
}
port_budget $outside_clk $test_delay \
  [get_ports [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]] \
  [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
port_budget $outside_reg $test_delay [get_ports {scan_in[35]}] [get_ports {scan_out[35]}]
if {$mode ne "shift"} {
  # Drop the scan pins' setup outside shift mode: they carry data only while scan_en shifts the
  # chains, and the tiles' timing views time their scan ports whatever scan_en holds.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Test mode pins
port_budget $outside_clk $test_delay [get_ports scan_mode] {}

# Scan enable
# scan_en fans out unregistered to every flop, clock gate and tile. It changes only between shift
# and capture, so the flow times it from the clock edge, which gives it a buffer tree with most of
# the period to spare. The modes of sign-off hold it constant and take the budget.
if {$mode eq "flow"} {
  set enable_delay 0.0
} else {
  set enable_delay $test_delay
}
set_input_delay {*}$outside_clk -max $enable_delay [get_ports scan_en]
set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_en]
if {$mode eq "flow"} {
  # Give scan_en two cycles in the flow: its tree must reach all eight tiles, each of which uses
  # most of a period inside, and the tester holds it for many cycles around each change.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# Resets
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their domain's reset
# synchronizer. Bound each to one period of its clock past its budget, and drop its hold check.
port_budget $outside_clk $test_delay [get_ports rst_n] {}
port_budget $outside_reg $test_delay [get_ports reg_rst_n] {}
set_max_delay -ignore_clock_latency [expr {$test_delay + $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$test_delay + $reg_period}] -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register crossing
# Each access crosses as one four-phase handshake: request and acknowledge pass two-flop
# synchronizers, and the address, write data and read data are held stable for the whole handshake.
# Bound every path between the clocks to one clk period, well inside the two synchronizer cycles that
# the far side waits, and drop the hold check, which has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
