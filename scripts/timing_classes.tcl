# Failing endpoints by class at one corner in one mode: for each class its
# worst slack, its count of failing endpoints, and the cells and wire of its
# worst path. Written for the speed grade's reading of the released layouts,
# where the class decides which means each change serves.
#
# Environment:
#   CLASS_LIBS    Liberty of the corner (cells, memories and, at a block-level
#                 top, the slice's view of that corner)
#   CLASS_SDC     constraints of the mode
#   CLASS_RULES   a Tcl file defining proc path_class {start end}, which gets
#                 the full names of a path's start and end pins or ports and
#                 returns the class name
#   CLASS_STEM    output stem: _classes.txt and _endpoints.txt
#   CLASS_CHECK   max (setup) or min (hold)
#   CLASS_TITLE   first line of the table
# and either a routed block:
#   CLASS_LEFS, CLASS_DB, CLASS_SPEF
# or both levels flat, as flat timing reads them:
#   CLASS_TOP_NETLIST, CLASS_TOP_SPEF, CLASS_SLICE_NETLIST, CLASS_SLICE_SPEF,
#   CLASS_SLICES
# Exits 2 on a missing input, and 1 if a failing endpoint has no class.

foreach name {CLASS_LIBS CLASS_SDC CLASS_RULES CLASS_STEM CLASS_CHECK CLASS_TITLE} {
  if {![info exists ::env($name)]} { puts "timing classes: $name is not set"; exit 2 }
}
set flat [info exists ::env(CLASS_TOP_NETLIST)]
set inputs [concat $::env(CLASS_LIBS) $::env(CLASS_SDC) $::env(CLASS_RULES)]
if {$flat} {
  lappend inputs $::env(CLASS_TOP_NETLIST) $::env(CLASS_TOP_SPEF) $::env(CLASS_SLICE_NETLIST) $::env(CLASS_SLICE_SPEF)
} else {
  lappend inputs {*}$::env(CLASS_LEFS) $::env(CLASS_DB) $::env(CLASS_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} { puts "timing classes: no file $file"; exit 2 }
}
source $::env(CLASS_RULES)

if {$flat} {
  foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
  read_verilog $::env(CLASS_SLICE_NETLIST)
  read_verilog $::env(CLASS_TOP_NETLIST)
  link_design qpc_top
  read_spef $::env(CLASS_TOP_SPEF)
  foreach slice $::env(CLASS_SLICES) { read_spef -path $slice $::env(CLASS_SLICE_SPEF) }
} else {
  foreach lef $::env(CLASS_LEFS) { read_lef $lef }
  foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
  read_db $::env(CLASS_DB)
  read_spef $::env(CLASS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# Wire length of a net by its routed wire, where a database is loaded
proc net_length_um {pin} {
  if {$::flat} { return 0.0 }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return 0.0 }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net eq "NULL"} { return 0.0 }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [ord::dbu_to_microns [$wire getLength]]
}

set check $::env(CLASS_CHECK)
set ends [find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]

set classes {}
set unclassed 0
set listing [open $::env(CLASS_STEM)_endpoints.txt w]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class [path_class $start $end]
  if {$class eq ""} { incr unclassed; set class unclassed }
  puts $listing [format "%8.1f %-14s %s -> %s" $slack $class $start $end]
  if {[dict exists $classes $class]} {
    dict set classes $class count [expr {[dict get $classes $class count] + 1}]
    continue
  }
  # The first path of a class is its worst: its cells, cell and wire delay
  set points [get_property $path_end points]
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set wire_um 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin is_port] || [get_property $previous_pin is_port]} {
        set wire_delay [expr {$wire_delay + $step}]
      } elseif {[get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous_pin instance]]} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
        set wire_um [expr {$wire_um + [net_length_um $pin]}]
      }
    }
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_property $pin instance]]
      if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
    set previous [list $pin $arrival]
  }
  set masters [lmap cell $cells { get_property [get_cells $cell] ref_name }]
  set slvt [llength [lsearch -all $masters *_SL]]
  dict set classes $class [dict create count 1 slack $slack start $start end $end cells [llength $cells] \
    slvt $slvt cell_delay $cell_delay wire_delay $wire_delay wire_um $wire_um masters $masters]
}
close $listing

set table [open $::env(CLASS_STEM)_classes.txt w]
puts $table $::env(CLASS_TITLE)
puts $table [format "%-14s %9s %9s %6s %5s %9s %9s %8s  %s" class worst_ps endpoints cells slvt cell_ps wire_ps wire_um "worst path"]
dict for {class entry} $classes {
  dict with entry {
    puts $table [format "%-14s %9.1f %9d %6d %5d %9.1f %9.1f %8.1f  %s -> %s" $class $slack $count $cells $slvt \
      $cell_delay $wire_delay $wire_um $start $end]
  }
}
if {![dict size $classes]} { puts $table "no failing endpoint" }
foreach class [dict keys $classes] {
  puts $table "$class worst path cells: [dict get $classes $class masters]"
}
close $table
puts "[llength $ends] failing endpoints, [dict size $classes] classes"
if {$unclassed} { puts "timing classes: $unclassed failing endpoints have no class"; exit 1 }
