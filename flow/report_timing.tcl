# Timing of a stage at one corner, a session each as sign-off does: slack,
# clock latency and skew, clock-pin slew, and the clock offset of the
# registers on port paths from the mean arrival
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set stem $::env(REPORT_STEM)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${stem}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${stem}_electrical.txt
report_clock_skew -digits 1 > ${stem}_clocks.txt
report_clock_latency -digits 1 >> ${stem}_clocks.txt

# Clock pins of the registers, by clock: latency, spread and slew
set summary [open ${stem}_summary.txt w]
puts $summary "corner $::env(REPORT_CORNER)"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
}
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set slews {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macros} continue
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend slews [get_property $pin slew_max]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set latency $name $mean
  puts $summary [format "clock %s registers %d latency_mean_ps %.1f latency_min_ps %.1f latency_max_ps %.1f slew_max_ps %.1f" \
    $name [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$slews]]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $summary [format "macro %s latency_ps %.1f offset_ps %+.1f slew_ps %.1f" [get_full_name [$pin instance]] \
      $arrival [expr {$arrival - $mean}] [get_property $pin slew_max]]
  }
}

# Registers on port paths, by their offset from the mean of their clock
set port_offset_limit 30
set offsets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set cell [get_property $end instance]
    if {[get_property $cell ref_name] in $macros} continue
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 1"]
    if {![llength $clock_pin]} continue
    set clocks [get_property $clock_pin clocks]
    if {![llength $clocks]} continue
    set name [get_name [lindex $clocks 0]]
    set arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
    dict set offsets [get_full_name $clock_pin] [list [expr {$arrival - [dict get $latency $name]}] $name]
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap {pin entry} $offsets { list $pin [expr {abs([lindex $entry 0])}] {*}$entry }]]
set beyond 0
foreach entry $ranked { if {[lindex $entry 1] > $port_offset_limit} { incr beyond } }
lassign [lindex $ranked 0] worst_pin worst_size worst_offset
puts $summary [format "port_registers %d beyond_%g_ps %d worst_offset_ps %+.1f at %s" \
  [llength $ranked] $port_offset_limit $beyond $worst_offset $worst_pin]
close $summary

set listing [open ${stem}_port_registers.txt w]
foreach entry $ranked {
  lassign $entry pin size offset clock
  puts $listing [format "%+7.1f %s %s" $offset $clock $pin]
}
close $listing
