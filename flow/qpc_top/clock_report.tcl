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

# Clock pins of the registers that the ports reach in one path, by name
proc port_register_pins {port_patterns} {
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
  return $port_registers
}

# Mean clock arrival over every register of each clock, clock gates aside,
# as clock -> {mean count}
proc mean_arrivals {corner} {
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
  set means {}
  foreach clock [dict keys $counts] {
    set count [dict get $counts $clock]
    dict set means $clock [list [expr {[dict get $sums $clock] / $count}] $count]
  }
  return $means
}

proc report_port_registers {file corners port_patterns} {
  set port_registers [port_register_pins $port_patterns]
  set channel [open $file w]
  foreach corner $corners {
    dict for {clock figures} [mean_arrivals $corner] {
      lassign $figures mean count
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
        $clock $corner $mean $count $number $worst $worst_pin]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# Port registers that the tree clocks early
# The registers on port paths must lie within 5% of the period of their
# clock's mean arrival at every corner. Where the tree lands some of them
# more than the window early at the corner given, those on each leaf net get
# one buffer of the leaf driver's own size in front of them. A buffer before
# a single register adds less than a leaf stage, so the registers are timed
# again and the step repeats, three rounds at most. Returns the buffers added.
proc delay_early_port_registers {corner port_patterns window} {
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set means [mean_arrivals $corner]
    set early {}
    dict for {name pin} [port_register_pins $port_patterns] {
      set found [rise_arrival $pin $corner]
      if {![llength $found]} continue
      lassign $found clock time
      if {$time < [lindex [dict get $means $clock] 0] - $window} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      set master [get_property [get_property [get_property $driver instance] liberty_cell] name]
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name port_clock_delay_$added \
        -net_name port_clock_delay_net_$added
      puts [format "port clock delay %d, round %d: %s on %s before %d registers" $added $round $master $net [llength $pins]]
      incr added
    }
    estimate_parasitics -placement
  }
  return $added
}
