# Clock arrival at the registers on port paths against the mean of their
# clock, at each corner, as the midpoint of early and late arrival. Writes
# one line a clock and corner, and the worst registers.

proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

proc report_port_registers {file corners port_patterns} {
  set ports {}
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] { lappend ports $port }
  }
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  set port_registers {}
  set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} continue
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
  }

  set channel [open $file w]
  foreach corner $corners {
    set sums {}
    set counts {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro]} continue
      if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
      set found [rise_arrival $pin $corner]
      if {![llength $found]} continue
      lassign $found clock time
      dict incr counts $clock
      dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
    }
    foreach clock [dict keys $counts] {
      set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
      set worst 0.0
      set worst_pin ""
      set number 0
      dict for {name pin} $port_registers {
        set found [rise_arrival $pin $corner]
        if {![llength $found] || [lindex $found 0] ne $clock} continue
        incr number
        set off [expr {[lindex $found 1] - $mean}]
        if {abs($off) > abs($worst)} {
          set worst $off
          set worst_pin $name
        }
      }
      set line [format "%s %s: mean %.1f ps over %d registers, %d port registers, worst %+.1f ps at %s" \
        $clock $corner $mean [dict get $counts $clock] $number $worst $worst_pin]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
