# Tile clock tree hook

# Move the clock gates to LVT
# The gates stand in the clock tree, whose cells are LVT to hold the tile's insertion near 220 ps,
# and synthesis maps them in RVT.
set db [ord::get_db]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell flavour]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    incr moved
  }
}
puts "clock tree: $moved clock gates moved to LVT"
