# Scan insertion procedures

# Swap every flop for its scan twin
# ASAP7's DFFHQNx1 to x3 have scan twins SDFHx1 to x3 with the same QN output. The new cell takes
# the old name and nets, its SE pin joins the enable port, and SI stays open until stitching.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
      if {![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
        lappend left "[$inst getName] ($master_name)"
      }
      continue
    }

    # Note the nets of the flop
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Put the scan flop in its place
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

  # Refuse flops without a scan twin
  if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Net that a port drives inside the block, behind its port buffer
proc scan_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return [scan_buffer $net "" $port $bterm]
  }
  set inst [[lindex $loads 0] getInst]
  lassign $::env(SCAN_BUFFER) buffer_cell input output
  if {[llength $loads] == 1 && [[$inst getMaster] getName] eq $buffer_cell} {
    return [[$inst findITerm $output] getNet]
  }
  return $net
}

# New buffer from one net to another, or to a new net, placed at a port
proc scan_buffer {from to port bterm} {
  set block [ord::get_db_block]
  lassign $::env(SCAN_BUFFER) buffer_cell input output
  set name "scan_[regsub -all {[][]} $port _]buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  if {$to eq ""} {
    set to [odb::dbNet_create $block "${name}_net"]
  }
  [$buffer findITerm $input] connect $from
  [$buffer findITerm $output] connect $to
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $to
}

# Drive an output port from a net through one buffer
# The port is tied low until now, by a tie cell or by a port buffer behind one.
proc scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # Give the port a net of its own, named after it
  # Synthesis ties every constant output to one net, named after one of them, so driving that net
  # would join all the scan outputs to this chain's end, and a netlist written from the DEF would
  # give a port's name to another port's driver.
  if {[llength [$port_net getBTerms]] > 1 || [$port_net getName] ne $port} {
    if {[$port_net getName] eq $port} {
      $port_net rename "[regsub -all {[][]} $port _]tie"
    }
    $bterm disconnect
    set own [odb::dbNet_create $block $port]
    $bterm connect $own
    scan_buffer $net $own $port $bterm
    return
  }
  lassign $::env(SCAN_BUFFER) buffer_cell input output
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm $input]
    $buffer_input disconnect
    $buffer_input connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  scan_buffer $net $port_net $port $bterm
}

# Remove tie cells that drive nothing
proc scan_remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set busy 1
      }
    }
    if {!$busy} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Stitch the scan flops into chains by location
# The flops are split into equal chains by x. Each chain climbs the west half of its strip and comes
# back down the east half, so that it starts and ends near the scan pins on the south edge. No chain
# ends on a flop whose name matches avoid (a synchronizer's first stage), so that no scan output
# shows a value that may still settle.
proc scan_stitch {chain_count in_bus out_bus avoid report_file} {
  set block [ord::get_db_block]

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }
  set flops [lsort -real -index 1 $flops]

  # Order each strip up its west half and down its east half
  set report [open $report_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west [lsort -real -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $strip $middle end]]
    set order [lmap entry [concat $west $east] { lindex $entry 0 }]

    # Keep a synchronizer's first stage off the end
    set end [expr {[llength $order] - 1}]
    set spare $end
    while {$spare >= 0 && [string match $avoid [[lindex $order $spare] getName]]} {
      incr spare -1
    }
    if {$spare < 0} {
      error "scan: chain $chain holds only flops that may not end a chain"
    }
    if {$spare != $end} {
      set moved [lindex $order $spare]
      set order [lreplace $order $spare $spare]
      lappend order $moved
    }

    # Join the chain from its input port to its output port
    set in_port "$in_bus\[$chain\]"
    set out_port "$out_bus\[$chain\]"
    set previous [scan_input_net $in_port]
    puts $report "chain $chain [llength $order] $in_port $out_port"
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
        $output connect $previous
      }
      puts $report "  [$inst getName]"
      incr index
    }
    scan_drive_output $out_port $previous
    puts "scan: chain $chain of [llength $order] flops from $in_port to $out_port"
  }
  close $report

  # Tidy up
  set removed [scan_remove_idle_ties]
  puts "scan: $total flops in $chain_count chains, $removed idle tie cells removed"
}
