# Top power grid finish

# Remove supply vias that lie inside another of the same layers
# Where a top M7 strap crosses the end of an M6 strap at an SRAM's edge, the grid lays a full via
# array and also edge arrays within it, whose cuts stand closer than the V6 spacing rule allows.
set block [ord::get_db_block]
set removed 0
set gone [dict create]
foreach net_name {VDD VSS} {
  set buckets [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
      set key "$layers [expr {[$box xMin] / 1000}] [expr {[$box yMin] / 1000}]"
      dict lappend buckets $key $box
    }
  }
  dict for {key boxes} $buckets {
    lassign $key bottom top column row
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set other "$bottom $top [expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $buckets $other]} {
          lappend near {*}[dict get $buckets $other]
        }
      }
    }
    foreach box $boxes {
      foreach outer $near {
        if {$outer eq $box || [dict exists $gone $outer]} continue
        if {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]
            && ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) < ([$outer xMax] - [$outer xMin]) * ([$outer yMax] - [$outer yMin])} {
          dict set gone $box 1
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "power grid: $removed supply vias inside larger ones removed"

# Write the bump feed points
source $::env(IRC_ROOT)/flow/irc_top/power_sources.tcl
