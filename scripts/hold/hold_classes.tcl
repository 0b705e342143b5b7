# Hold buffers of one repair stage by the endpoints that they serve, with the
# hold slack that those endpoints had at FF before the repair. The stage's
# buffers are the instances named hold* in HOLD_DB that HOLD_BEFORE_LIST
# does not name; they are taken out again and the design is timed without
# them.

# Views at both corners and the stage's design
define_corners ss ff
foreach lef $::env(HOLD_LEFS) { read_lef $lef }
foreach lib $::env(HOLD_LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(HOLD_LIBS_FF) { read_liberty -corner ff $lib }
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Buffers of this stage
set before {}
if {[info exists ::env(HOLD_BEFORE_LIST)]} {
  set channel [open $::env(HOLD_BEFORE_LIST)]
  foreach name [split [read $channel] "\n"] { if {$name ne ""} { dict set before $name 1 } }
  close $channel
}
set all_hold {}
set stage_hold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} { continue }
  lappend all_hold $name
  if {![dict exists $before $name]} { lappend stage_hold $name }
}
if {[info exists ::env(HOLD_LIST_OUT)]} {
  set channel [open $::env(HOLD_LIST_OUT) w]
  puts $channel [join $all_hold "\n"]
  close $channel
}
if {[llength $stage_hold] == 0} { error "no hold buffers of this stage in $::env(HOLD_DB)" }
# The endpoints behind each buffer, with the buffers in. A buffer ahead of a
# fork serves several; it is counted once, for the one of them that had the
# least slack without the buffers.
set corner [sta::find_corner ff]
if {$::env(HOLD_PARASITICS) eq "global_routing"} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set served [dict create]
foreach name $stage_hold {
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set ends {}
  foreach path [find_timing_paths -through $input -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  dict set served $name $ends
}

# The design without them
set removal {}
foreach name $stage_hold { lappend removal [get_cells $name] }
remove_buffers {*}$removal
# Buffers between two ports stay, and their endpoints are timed with them
set kept {}
foreach name $stage_hold {
  if {[$block findInst $name] ne "NULL"} { lappend kept $name }
}
puts "kept [llength $kept]: $kept"
if {$::env(HOLD_PARASITICS) eq "global_routing"} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Each endpoint's slack at FF without them
proc endpoint_slacks {endpoint corners} {
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} { set target [get_ports $endpoint] }
  set slacks {}
  foreach corner $corners {
    set paths [find_timing_paths -to $target -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { error "no hold path to $endpoint without the buffers" }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  return $slacks
}
set corners [list $corner [sta::find_corner ss]]
set out [open $::env(HOLD_OUT) w]
puts $out "buffer\tendpoint\tstart\tslack_ff_ps\tslack_ss_ps\tendpoints"
set cache [dict create]
foreach name $stage_hold {
  set ends [dict get $served $name]
  if {[llength $ends] == 0} {
    puts $out "$name\tnone\tnone\tNA\tNA\t0"
    continue
  }
  set best {}
  foreach end $ends {
    lassign $end endpoint start
    if {![dict exists $cache $endpoint]} { dict set cache $endpoint [endpoint_slacks $endpoint $corners] }
    set slacks [dict get $cache $endpoint]
    if {$best eq "" || [lindex $slacks 0] < [lindex $best 2]} { set best [list $endpoint $start {*}$slacks] }
  }
  lassign $best endpoint start slack_ff slack_ss
  set note [expr {$name in $kept ? "\tkept" : ""}]
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%d%s" $name $endpoint $start $slack_ff $slack_ss [llength $ends] $note]
}
close $out
puts "stage buffers [llength $stage_hold] of [llength $all_hold]"
