# Slack and clock arrival of named setup endpoints, a line each in ps

proc read_endpoints {file} {
  set channel [open $file]
  set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $names
}

proc find_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name" }
  return $pin
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Late clock arrival at the clock pin of the register or memory that a path
# starts from, in ps; empty at a port
proc launch_arrival {start} {
  if {[get_property $start is_port]} { return "" }
  set clock_pins [get_pins -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} { error "[get_full_name $start] has [llength $clock_pins] clock pins" }
  ps [sta::time_ui_sta [get_property [lindex $clock_pins 0] arrival_max_rise]]
}

# Launch is the clock arrival at the start register, capture the one at the
# end register, both less their clock edge
proc report_endpoints {file state endpoints {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set channel [open $file w]
  puts $channel [join {state endpoint slack arrival required launch capture crpr setup startpoint} \t]
  foreach name $endpoints {
    set pin [find_endpoint $name]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$scenes]
    if {![llength $ends]} { error "no setup path to $name" }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    puts $channel [join [list $state $name [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
      [launch_arrival $start] [ps [$end target_clk_delay]] [ps [$end check_crpr]] [ps [$end margin]] [get_full_name $start]] \t]
  }
  puts $channel [join [list $state worst [ps [sta::worst_slack_cmd max]]] \t]
  close $channel
  report_checks -path_delay max -to [find_endpoint [lindex $endpoints 0]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 {*}$scenes > [file rootname $file]_worst.rpt
}

# Constraints as the timer holds them, in sign-off's units
proc write_constraints {file} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $file
}
