# Top floorplan hook

source $::env(IRC_ROOT)/flow/common/pins.tcl
source $::env(IRC_ROOT)/flow/irc_top/scan.tcl
source $::env(IRC_ROOT)/flow/irc_top/outline.tcl
set outline [outline::derive $::env(TOP_TILE_LEF)]

# Spread pins evenly over a stretch of one die edge
# The names go in list order, south to north or west to east, between low and high in um.
proc place_span_pins {edge layer names low high} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($high - $low) / [llength $names]}]
  puts "pins: [llength $names] on the $edge edge ($layer) from $low to $high um, [format %.3f $step] um apart"
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along [expr {[$die yMin] / double($unit)}]] }
      left { set location [list [expr {[$die xMin] / double($unit)}] $along] }
      right { set location [list [expr {[$die xMax] / double($unit)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Keep the stream pins within the spine, clear of the tile rows
set spine_low [expr {[dict get $outline spine_low] + 2.0}]
set spine_high [expr {[dict get $outline spine_high] - 2.0}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Place the input streams on the west edge, channels south of residuals
place_span_pins left M4 [port_names {chn_*}] $spine_low $spine_middle
place_span_pins left M4 [port_names {res_*}] $spine_middle $spine_high

# Place the weight stream on the east edge
place_span_pins right M4 [port_names {wgt_*}] $spine_low $spine_high

# Place the clocks, resets, register port and scan pins around the middle channel of the south edge
# The clocks sit at the centre, and the rest fans out to both sides under the tiles next to the
# channel, whence the south edge channel leads it into the middle channel.
set south_side [concat \
  [port_names {reg_req reg_ack reg_write reg_addr*}] \
  [port_names {reg_wdata*}] \
  [port_names {reg_rdata*}] \
  [port_names {rst_n reg_rst_n}] \
  [port_names {clk reg_clk}] \
  [port_names {scan_en scan_mode}] \
  [port_names {scan_in* scan_out*}]]
set south_half [expr {[llength $south_side] * 0.32 / 2}]
place_span_pins bottom M5 $south_side \
  [expr {[dict get $outline middle] - $south_half}] [expr {[dict get $outline middle] + $south_half}]
check_pins_placed

# Leave out the cures of nets that neighbours throw, for every later step
source $::env(IRC_ROOT)/tools/layout_top.tcl
leave_out_noise_cures

# Swap in scan flops
swap_scan_flops scan_en

# Find the flops and gates that drive a list of output ports
# The walk goes back through up to three gates. A reset synchronizer, or a cell whose output reaches
# more than 16 pins, serves the whole block and stays where its loads pull it.
proc port_cone {names} {
  set block [ord::get_db_block]
  set cells {}
  foreach name $names {
    set nets [list [[$block findBTerm $name] getNet] 0]
    while {[llength $nets]} {
      set nets [lassign $nets net depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[llength [$net getITerms]] > 17 || [string match *synchronizer* [$driver getName]]} continue
        if {[[$driver getMaster] isBlock]} continue
        lappend cells $driver
        if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]] || $depth >= 3} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  lsort -unique $cells
}

# Hold the weight stream's output registers and their gates beside their pins
# An output budget leaves the block under half the period from its clock. The weight output's
# registers sit where their 128-bit fan-in pulls them, some 150 um from the east edge, and the wire
# to the pins then takes most of that half. They are kept, with the gate that masks wgt_valid
# during reset, in the east edge channel's stretch of the spine, where no bank stands; their fan-in
# has the whole period. The ready registers of the input streams stay where they are placed: their
# own inputs come from res_valid and chn_valid within a budget as tight as the output's, so near
# the pins they gained on one side what they lost on the other.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set edge_width [expr {$outline::edge_channel - $outline::core_margin - 1.0}]
foreach {side patterns x_low} [list \
    east {wgt_*} [expr {[dict get $outline width] - $outline::edge_channel + 0.5}]] {
  set cells [port_cone [concat {*}[lmap pattern $patterns { port_names $pattern }]]]
  set region [odb::dbRegion_create [ord::get_db_block] port_registers_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x_low * $unit)}] [expr {int($spine_low * $unit)}] \
    [expr {int(($x_low + $edge_width) * $unit)}] [expr {int($spine_high * $unit)}]
  set group [odb::dbGroup_create $region port_registers_$side]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "ports: %d %s output registers and gates kept within %.1f um of the %s edge" \
    [llength $cells] $side [expr {$edge_width + 0.5 + $outline::core_margin}] $side]
}
