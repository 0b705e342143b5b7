# ECO on the routed slice: the late change's logic, synthesised at its cut
# points, goes into the frozen database. New cells take free sites, every
# frozen cell stays where it is, and only the nets whose pins changed are
# routed again.
source $::env(FLOW_SETTINGS)

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports

# Fill gives way, and the router keeps its routes as they are
remove_fillers
global_route -start_incremental

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# Patch netlist
# The synthesised cut module: its cells, its ports and its internal nets
set channel [open $::env(ECO_PATCH)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend cells [list $master [string trimleft $name \\] $connections]
}
if {![llength $cells]} { error "no cells in $::env(ECO_PATCH)" }

# Cut points
# Inputs: the event register's clock, the buffered core reset, the
# descriptor register's inverted kind and opcode, and the event record.
set cut [dict create]
dict set cut evt_gclk [pin_net {evt_data[125]$_SDFF_PP0_} CLK]
set reset_port [port_net rst_n]
foreach iterm [$reset_port getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_buffer [$iterm getInst]
    dict set cut rst_n [[$reset_buffer findITerm Y] getNet]
  }
}
if {![dict exists $cut rst_n]} { error "rst_n has no input buffer" }

# The descriptor register drives the update cycle's critical paths, so each
# of its outputs is tapped by a small buffer at the flop, which keeps the
# patch's wire off that net.
set changed_nets {}
set new_insts {}
set tap_insts {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set taps [list kind_n 162]
for {set bit 0} {$bit < 8} {incr bit} { lappend taps "opcode_n\[$bit\]" [expr {90 + $bit}] }
foreach {name bit} $taps {
  set flop [$block findInst "op_desc\[$bit\]\$_SDFF_PP0_"]
  if {$flop eq "NULL"} { error "no descriptor register bit $bit" }
  set tapped [[$flop findITerm QN] getNet]
  set tap [odb::dbInst_create $block $tap_master "eco_tap_op_desc_$bit"]
  set tap_net [odb::dbNet_create $block "eco_tapped_op_desc_$bit"]
  [$tap findITerm A] connect $tapped
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$flop getLocation]
  $tap setPlacementStatus PLACED
  lappend new_insts $tap
  lappend tap_insts $tap
  lappend changed_nets $tapped
  dict set cut $name $tap_net
}

# Each code bit leaves through the buffer that repair put before its port for
# hold. The patch goes in ahead of that buffer, which keeps it in the path.
# The other bits of the record come from the event register's flops, not from
# the port nets, which keeps the patch's logic off the ports' buffers and the
# slice's timing views free of paths from one output to another.
for {set bit 122} {$bit < 126} {incr bit} {
  set net [port_net "evt_data\[$bit\]"]
  set buffer [[driver $net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "evt_data\[$bit\] has no buffer before its port" }
  set buffer_input [$buffer findITerm A]
  set old_code [$buffer_input getNet]
  set new_code [odb::dbNet_create $block "eco_evt_code_$bit"]
  $buffer_input disconnect
  $buffer_input connect $new_code
  dict set cut "code_q\[[expr {$bit - 122}]\]" $old_code
  dict set cut "code\[[expr {$bit - 122}]\]" $new_code
  lappend changed_nets $old_code
}
# A bit that synthesis left without a flop (a constant) has no cut point, and
# the patch must not read it.
for {set bit 0} {$bit < 122} {incr bit} {
  set flop [$block findInst "evt_data\[$bit\]\$_SDFF_PP0_"]
  if {$flop ne "NULL"} { dict set cut "record_n\[$bit\]" [[$flop findITerm QN] getNet] }
}

# New cells and nets
# The flop takes its name from the RTL; the gates are numbered.
set check_instance $::env(ECO_CHECK_INSTANCE)
foreach cell $cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {[regexp {^u_check\.(.*)$} $name -> local]} {
    set inst_name "$check_instance.$local"
  } else {
    set inst_name "eco_[string trim $name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {[dict exists $cut $net_name]} {
      set net [dict get $cut $net_name]
    } elseif {[regexp {^[a-z_]+(\[\d+\])?$} $net_name]} {
      # a port of the cut that the design has no net for
      error "cut point $net_name of $inst_name is not mapped"
    } else {
      set local_name "eco_net_[string trim $net_name _]"
      set net [$block findNet $local_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $local_name] }
    }
    [$inst findITerm $pin] connect $net
    if {$net ni $changed_nets} { lappend changed_nets $net }
  }
}
puts "eco: [llength $new_insts] cells added"

# Placement
# Each new cell starts at the mean of the pins it joins, then the legalizer
# takes it to the nearest free sites while every frozen cell is locked. The
# clock, the reset and other wide nets would pull a cell to the middle of the
# slice, so they don't count. A gate that taps the descriptor register then
# lies next to it and adds little wire to that register's critical nets.
set centroid_fanout 12
set frozen_status {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  lappend frozen_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {$inst in $tap_insts} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getITerms]] > $centroid_fanout} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach {inst status} $frozen_status { $inst setPlacementStatus $status }
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Routing
# Only the nets whose pins changed lose their wires.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt
set channel [open $reports/eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} { error "detailed route left $markers violations, listed in $reports/eco_route_drc.rpt" }
routed_checks $reports

write_db $out/routed.odb
