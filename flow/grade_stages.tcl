# Repair in the speed grade's stages, shared by the slice and the top: setup
# repair options of the stage, and hold repair with the kit's delay cells to
# the stage's margin
source tools/pnr_grade.tcl

# Repair
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
# released flow keeps out with the other weakest sizes. At FF an HB4xp67
# gives 28 ps for the area of a BUFx4, which gives 16 ps. The ports' own
# buffers are kept as they are meanwhile: sized down to a delay cell, a
# port buffer drives its wire slowly at SS, which the level above pays for.
proc port_buffers {} {
  set cells {}
  foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1} { lappend cells [get_cells -of_objects $loads] }
  }
  foreach port [get_ports -filter "direction == output"] {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] == 1} { lappend cells [get_cells -of_objects $drivers] }
  }
  set buffers {}
  foreach cell $cells {
    if {[string match BUF* [get_property $cell ref_name]]} { lappend buffers $cell }
  }
  return $buffers
}

rename repair_timing repair_timing_released
proc repair_timing {args} {
  if {"-setup" in $args} { lappend args {*}$::grade_setup_options }
  if {"-hold" ni $args} { return [repair_timing_released {*}$args] }
  set index [lsearch $args -hold_margin]
  if {$index >= 0 && [info exists ::grade_hold_margin]} { lset args [expr {$index + 1}] $::grade_hold_margin }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set kept [port_buffers]
  set_dont_touch $kept
  unset_dont_use $delay_cells
  repair_timing_released {*}$args
  set_dont_use $delay_cells
  unset_dont_touch $kept
}
