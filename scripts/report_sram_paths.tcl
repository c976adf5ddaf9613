# Report the worst setup or hold slack of the paths that end at an SRAM pin and of those that start at one
#
# The SRAMs have only a typical view, so these paths' figures are estimates. The script reads the routed
# top (its DEF and the LEF views), the parasitics of one corner from the top's sign-off run, the Liberty
# views of that corner and the block's SDC in one mode, and prints one line a figure:
#   sram: <corner> <mode> <setup|hold> <into|out_of> <slack in ps, the libraries' time unit> <endpoint>
# Environment: SRAM_LEFS and SRAM_LIBS (lists), SRAM_DEF, SRAM_SPEF, SRAM_SDC, SRAM_CORNER (SS or FF),
# SIGNOFF_MODE.

foreach name {SRAM_LEFS SRAM_DEF SRAM_SPEF SRAM_LIBS SRAM_SDC SRAM_CORNER SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    error "report_sram_paths: $name is not set"
  }
}
set corner $::env(SRAM_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]

foreach library $::env(SRAM_LIBS) {
  read_liberty $library
}
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SRAM_DEF)
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)

# The SRAMs' data and control pins, and their read data pins
set macros [get_cells -hierarchical -filter {ref_name =~ fakeram*}]
if {[llength $macros] != 10} {
  error "report_sram_paths: found [llength $macros] SRAMs, expected 10"
}
set inputs {}
set outputs {}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

# Worst path into the SRAMs and worst path out of them
foreach {direction option pins} [list into -to $inputs out_of -through $outputs] {
  set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report_sram_paths: no $check path $direction the SRAMs"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "sram: %s %s %s %s %.2f %s" $corner $::env(SIGNOFF_MODE) $check $direction $slack $endpoint]
}
