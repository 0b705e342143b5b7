# Scan chains, stitched by location after the first global placement.
#
# Each scan flop goes to a chain of its clock. The clk flops are split into
# bands from west to east, one a chain, and each chain is walked from its
# scan_in pin to the nearest flop not yet taken. A synchronizer's first
# stage is walked together with its second stage, so its output feeds that
# stage alone and no chain ends on it. Every SDFH has only QN, so the chains
# invert from stage to stage.

set block [ord::get_db_block]

# Clock of a flop: follow its clock pin back through buffers, inverters and
# clock gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set next ""
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# The constant that drove a scan output, and its port buffer, once nothing
# reads them
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} return
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] { remove_unread $input }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units to walk: a lone flop, or a synchronizer's two stages in order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}
set units {}
set paired {}
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  if {[string first $sync_first_stage $name] >= 0} {
    set second_name [string map [list $sync_first_stage $sync_second_stage] $name]
    if {![dict exists $flops $second_name]} { error "no second stage $second_name for $name" }
    lappend units [list $inst [dict get $flops $second_name]]
    dict set paired $second_name 1
  } elseif {[string first $sync_second_stage $name] >= 0} {
    set first_name [string map [list $sync_second_stage $sync_first_stage] $name]
    if {[dict exists $flops $first_name]} continue
    lappend units [list $inst]
  } else {
    lappend units [list $inst]
  }
}

# Units by clock
set by_clock {}
foreach unit $units {
  set root [clock_root [[lindex $unit 0] findITerm CLK]]
  if {$root eq ""} { error "no clock port found for [[lindex $unit 0] getName]" }
  dict lappend by_clock $root $unit
}

# Chains of each clock, west to east by their scan_in pins
set chains_of {}
foreach chain $scan_chains {
  lassign $chain index clock
  set port [$block findBTerm "scan_in\[$index\]"]
  dict lappend chains_of $clock [list [lindex [pin_location $port] 0] $index]
}
dict for {clock units_of_clock} $by_clock {
  if {![dict exists $chains_of $clock]} { error "no scan chain for clock $clock" }
}

set stitched 0
dict for {clock entries} $chains_of {
  set chain_indexes [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
  set clock_units {}
  if {[dict exists $by_clock $clock]} { set clock_units [dict get $by_clock $clock] }
  set clock_units [lsort -integer -index 0 [lmap unit $clock_units {
    list [lindex [location [lindex $unit 0]] 0] $unit
  }]]
  set count [llength $chain_indexes]
  set total [llength $clock_units]
  for {set band 0} {$band < $count} {incr band} {
    set index [lindex $chain_indexes $band]
    set from [expr {$band * $total / $count}]
    set to [expr {($band + 1) * $total / $count - 1}]
    set left [lmap item [lrange $clock_units $from $to] {lindex $item 1}]

    # Walk from the scan_in pin to the nearest unit
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set here [pin_location $in_port]
    set order {}
    while {[llength $left]} {
      set best -1
      set best_distance 0
      set position 0
      foreach unit $left {
        lassign [location [lindex $unit 0]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      set here [location [lindex $unit end]]
    }

    # Wire scan_in, each QN to the next SI, and the last QN to scan_out
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      remove_unread $old
    }
    $out_port connect $net
    puts "scan chain $index on $clock: [llength $order] flops"
    incr stitched [llength $order]
  }
}
if {$stitched != [dict size $flops]} { error "stitched $stitched of [dict size $flops] scan flops" }
