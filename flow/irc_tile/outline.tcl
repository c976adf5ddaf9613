# Tile outline from a trial run

# Read the trial tile after its clock tree and repair
foreach lef $::env(OUTLINE_LEF) {
  read_lef $lef
}
read_db $::env(OUTLINE_DESIGN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Measure cells and taps
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set trial_core [expr {[$core dx] * [$core dy] / double($unit) / $unit}]
set tap_share [expr {$tap_area / $trial_core}]
puts [format "outline: trial of %.1f um2 cells and %.1f um2 taps in a core of %.1f um2" $cell_area $tap_area $trial_core]

# Size the core for the routed utilization
# Routing repair and the Vt stage add OUTLINE_GROWTH to the cells after the clock tree, and taps
# take a fixed share of the core, so the core holds the grown cells at the target less that share.
set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set routed_cells [expr {$cell_area * $::env(OUTLINE_GROWTH)}]
set core_area [expr {$routed_cells / ($target - $tap_share)}]

# Shape it at the aspect ratio in whole rows and sites
set row_height 0.27
set site_width 0.054
set ratio $::env(OUTLINE_RATIO)
set rows [expr {int(round(sqrt($core_area / $ratio) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set margin $::env(OUTLINE_MARGIN)
puts [format "outline: core of %d rows by %d sites, %.3f x %.3f um (%.1f um2, %.2f to 1), %.1f%% with %.1f um2 of cells" \
  $rows $sites $width $height [expr {$width * $height}] [expr {$width / $height}] \
  [expr {100.0 * ($routed_cells + $tap_share * $width * $height) / ($width * $height)}] $routed_cells]

# Write the settings
set die_area [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core_area [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
set settings [open $::env(OUTLINE_SETTINGS) w]
puts $settings "export DIE_AREA = $die_area"
puts $settings "export CORE_AREA = $core_area"
close $settings
puts "outline: DIE_AREA = $die_area"
puts "outline: CORE_AREA = $core_area"
