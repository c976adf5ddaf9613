# Top scan procedures

# Swap the top's own flops for their scan twins
# The shared swap refuses every sequential master without a twin, and the top also holds the tiles
# and SRAMs, so this one passes over blocks. A flop takes its twin of the same size and Vt under the
# same name and nets, SE joins the enable port, and SI stays open until stitching.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
      if {![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
        lappend left "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# Find the clock port behind a flop
# The walk goes up through clock gates and buffers to the port that drives the tree.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

# Stitch one clock's flops into chains by location
# The flops are split into equal chains by x. Each chain climbs the west half of its strip and
# comes back down the east half, and no chain ends on a synchronizer's first stage.
proc stitch_chains {flops first count avoid report} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set order [lmap entry [concat [lsort -real -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $strip $middle end]]] { lindex $entry 0 }]

    # Keep a synchronizer's first stage off the end
    set spare [expr {[llength $order] - 1}]
    while {$spare >= 0 && [string match $avoid [[lindex $order $spare] getName]]} {
      incr spare -1
    }
    if {$spare < 0} {
      error "scan: chain [expr {$first + $chain}] holds only flops that may not end a chain"
    }
    set order [concat [lreplace $order $spare $spare] [list [lindex $order $spare]]]

    # Join the chain from its input port to its output port
    set number [expr {$first + $chain}]
    set previous [scan_input_net "scan_in\[$number\]"]
    puts $report "chain $number [llength $order] scan_in\[$number\] scan_out\[$number\]"
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] "scan_chain${number}_$index"]
        $output connect $previous
      }
      puts $report "  [$inst getName]"
      incr index
    }
    scan_drive_output "scan_out\[$number\]" $previous
    puts "scan: chain $number of [llength $order] flops"
  }
}
