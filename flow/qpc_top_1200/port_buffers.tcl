# Setup repair at 833 ps took out the buffers of the reset ports, which then
# met the reset synchronizers directly, and every input port must have a
# buffer of its own. Repair here keeps each input port's lone buffer.
rename repair_timing repair_timing_free
proc repair_timing {args} {
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set cell [get_cells -of_objects $loads]
    if {[string match {BUF*} [get_property $cell ref_name]]} { set_dont_touch $cell }
  }
  repair_timing_free {*}$args
}
