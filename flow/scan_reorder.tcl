# Scan chains walked again by clock leaf, once the tree is built.
#
# Each chain keeps its flops, its ports and its synchronizer pairs, but is
# walked leaf by leaf: from the scan_in pin to the nearest leaf not yet
# taken, through all of that leaf's flops by distance, then on to the next
# leaf. Two flops on one leaf share all of their clock path, so the 5% early
# and late derates cancel on that shift path. Walked by location alone, the
# chains changed leaf at almost every step and at FF about 2,500 shift paths
# missed hold by up to 20 ps, which took 4,500 hold buffers.

set block [ord::get_db_block]

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The next SI pin, or the chain's tail, on a net or behind the buffers and
# inverter pairs that repair put on it, and the cells passed on the way
proc scan_follow {net tail_pin} {
  set passed {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {$iterm ne $tail_pin && [[$iterm getMTerm] getName] ne "SI"} continue
      if {$inverted} { error "scan path inverted on [$net getName]" }
      return [list $iterm $passed]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq [$tail_pin getInst]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      lappend passed $inst
    }
  }
  return [list "" $passed]
}

# Nearest of a list of {unit x y} to a point, by route length
proc scan_nearest {here entries} {
  set best -1
  set best_distance 0
  set position 0
  foreach entry $entries {
    lassign $entry unit x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

file mkdir $::env(FLOW_OUT)/reports
set record [open $::env(FLOW_OUT)/reports/scan_chains.txt w]
set reordered 0
foreach chain $scan_chains {
  lassign $chain index clock
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # The chain as stitched: follow each flop's QN net to the next SI
  set head [$in_port getNet]
  set first_buffer ""
  foreach iterm [$head getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} { set first_buffer [$iterm getInst] }
  }
  if {$first_buffer ne ""} { set head [[$first_buffer findITerm Y] getNet] }
  set last_buffer [scan_driver [$out_port getNet]]
  if {$last_buffer eq "" || ![string match BUF* [[$last_buffer getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set tail_pin [$last_buffer findITerm A]

  set order {}
  set passed {}
  set net $head
  while {1} {
    lassign [scan_follow $net $tail_pin] found buffers
    lappend passed {*}$buffers
    if {$found eq ""} { error "scan chain $index does not reach scan_out\[$index\]" }
    if {$found eq $tail_pin} break
    lappend order [$found getInst]
    set net [[$found getInst] findITerm QN]
    set net [$net getNet]
    if {[llength $order] > 100000} { error "scan chain $index does not end" }
  }

  # Units: a lone flop, or a synchronizer's two stages in order
  set units {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    if {[string first $sync_first_stage [$inst getName]] >= 0} {
      lappend units [list $inst [lindex $order [incr i]]]
    } else {
      lappend units [list $inst]
    }
  }

  # Units by the leaf net of their first flop
  set by_leaf {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend by_leaf [$leaf getName] [list $unit {*}[scan_location [lindex $unit 0]]]
  }

  # Walk leaf by leaf, each leaf by distance
  set box [$in_port getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set walked {}
  while {[dict size $by_leaf]} {
    set best_leaf ""
    set best_distance 0
    dict for {leaf entries} $by_leaf {
      lassign [lindex $entries [scan_nearest $here $entries]] unit x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_leaf eq "" || $distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
    set entries [dict get $by_leaf $best_leaf]
    dict unset by_leaf $best_leaf
    while {[llength $entries]} {
      set position [scan_nearest $here $entries]
      set unit [lindex [lindex $entries $position] 0]
      set entries [lreplace $entries $position $position]
      lappend walked {*}$unit
      set here [scan_location [lindex $unit end]]
    }
  }
  if {[llength $walked] != [llength $order]} { error "scan chain $index: walked [llength $walked] of [llength $order] flops" }

  # Wire the new order: the head net, each QN to the next SI, the last QN to the tail
  set net $head
  foreach inst $walked {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $net

  # Repair cells that served only the old shift paths, from the far end back
  foreach inst [lreverse $passed] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set leaves [llength [lsort -unique [lmap inst $walked { [[$inst findITerm CLK] getNet] getName }]]]
  puts "scan chain $index on $clock: [llength $walked] flops over $leaves leaves"
  puts $record "$index $clock [llength $walked]"
  incr reordered [llength $walked]
}
close $record
