# Quick placement for CI: the floorplan, one timing-driven global placement,
# then checks of the constraints, the memories and the supplies. Any failure
# ends the run with exit code 1.
source $::env(FLOW_SETTINGS)

# Views and floorplan
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_OUT)/floorplan.odb

# Constraints, with every query watched for patterns that match nothing
set unmatched {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $watched {
  rename $query ::watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [::watched_QUERY {*}$args]
    if {"-of_objects" ni $args && "-filter" ni $args && "-quiet" ni $args} {
      set patterns [lindex $args end]
      foreach pattern $patterns {
        if {![llength [::watched_QUERY -quiet {*}[lrange $args 0 end-1] [list $pattern]]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $result
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $watched {
  rename $query {}
  rename ::watched_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

set failures {}
foreach item $unmatched { lappend failures "constraint matches nothing: $item" }

# Unconstrained endpoints
# The scan inputs are left open until the chains are stitched, so open SI
# pins are counted apart and are not failures.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_scan 0
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
    incr open_scan
    continue
  }
  lappend failures "unconstrained endpoint: $pin"
}
puts "open scan inputs, left for the stitch: $open_scan"

# Memories
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "memory $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "memory $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "memory $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R180 MX}} { lappend failures "memory $name is turned [$inst getOrient]" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "memories $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} { lappend failures "no memory found" }

# Supplies: every supply pin on its net, and each grid in one piece. The
# cells are not yet on their rows, so the grid is checked as planned.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "grid of $net: $message" }
}

# Verdict
set report $::env(FLOW_OUT)/ci/checks.txt
set channel [open $report w]
foreach failure $failures { puts $channel $failure }
close $channel
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  puts "placement checks: [llength $failures] failures, listed in $report"
  exit 1
}
puts "placement checks: all passed"
write_db $::env(FLOW_OUT)/ci/global_place.odb
write_def $::env(FLOW_OUT)/ci/global_place.def
