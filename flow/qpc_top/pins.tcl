# Pins of qpc_top, in regions found from the placed slices and memories

set block [ord::get_db_block]
set slice_boxes {}
foreach name [concat $north_row $south_row] {
  set box [[$block findInst $name] getBBox]
  dict set slice_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spine_bottom [lindex [dict get $slice_boxes [lindex $south_row 0]] 3]
set spine_top [lindex [dict get $slice_boxes [lindex $north_row 0]] 1]
set strip_end [lindex [dict get $slice_boxes [lindex $south_row 0]] 0]
set channel_start [lindex [dict get $slice_boxes [lindex $south_row 0]] 2]
set channel_end [lindex [dict get $slice_boxes [lindex $south_row 1]] 0]
set memories_bottom $spine_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fifo_master} continue
  set memories_bottom [expr {min($memories_bottom, [[$inst getBBox] yMin])}]
}
set east_end [expr {$memories_bottom - [ord::microns_to_dbu $block_halo]}]

# Scan ports of the slices east of the channel enter at its mouth beside
# the clocks, since the strip lies too far west for their half-period
# budgets. The other scan ports stay in the strip.
set channel_middle [expr {($channel_start + $channel_end) / 2}]
set channel_scan {}
foreach name [concat $north_row $south_row] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $channel_middle} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend channel_scan [$bterm getName] }
  }
}
set strip_names [lmap port [get_ports $strip_ports] {
  expr {[get_full_name $port] in $channel_scan ? [continue] : [get_full_name $port]}
}]

proc edge_region {edge from to} {
  return "$edge:[ord::dbu_to_microns $from]-[ord::dbu_to_microns $to]"
}
# Regions stop a halo short of the slices, or the wires that leave a pin
# beside a slice come closer to its obstructions than the spacing rules allow.
set inset [ord::microns_to_dbu $block_halo]
set_io_pin_constraint -region [edge_region left 0 [expr {$spine_bottom - $inset}]] -pin_names [get_ports $strip_west_ports]
set_io_pin_constraint -region [edge_region left [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}]] \
  -pin_names [get_ports $spine_west_ports]
set_io_pin_constraint -region [edge_region right [expr {$spine_bottom + $inset}] $east_end] -pin_names [get_ports $east_ports]
set_io_pin_constraint -region [edge_region bottom 0 [expr {$strip_end - $inset}]] -pin_names [get_ports $strip_names]
set_io_pin_constraint -region [edge_region bottom [expr {$channel_start + $inset}] [expr {$channel_end - $inset}]] \
  -pin_names [get_ports [concat $clock_ports $channel_scan]]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
