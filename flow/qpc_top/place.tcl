# Placement of qpc_top: global placement, scan stitch, pins, repair,
# legalization, timing at SS
source $::env(FLOW_SETTINGS)

# Views and floorplan
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_OUT)/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
source [file join [file dirname $::env(FLOW_SETTINGS)] .. scan_stitch.tcl]

# Pins again, now that the cells have places and the top's chains have
# their scan outputs. The database keeps their regions from the floorplan.
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
global_placement -timing_driven -incremental -density $place_density

# Repair and legalization
# Every port gets a buffer of its own. buffer_ports leaves out inputs under
# case analysis, so the scan enable gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $scan_enable -buffer_name ${scan_enable}_port \
  -net_name ${scan_enable}_buffered
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
check_placement -verbose

# Timing at SS with ideal clocks, the slices by their Liberty view
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Cells and use of the spine
# Counted are the top's own standard cells, without the slices, memories,
# taps and end caps. The spine's use is that of its rows by every cell.
set block [ord::get_db_block]
set spine_bottom [[[$block findInst [lindex $south_row 0]] getBBox] yMax]
set spine_top [[[$block findInst [lindex $north_row 0]] getBBox] yMin]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set counts {all 0 spine 0}
set areas {all 0.0 spine 0.0 spine_used 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  set area [expr {[$box getDX] * [$box getDY] / $dbu_area}]
  if {$in_spine} { dict set areas spine_used [expr {[dict get $areas spine_used] + $area}] }
  if {[$master getType] ne "CORE"} continue
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {$in_spine} {
    dict incr counts spine
    dict set areas spine [expr {[dict get $areas spine] + $area}]
  }
}
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set spine_rows [expr {$spine_rows + [$box getDX] * [$box getDY] / $dbu_area}]
  }
}
set channel [open $reports/placed_cells.txt w]
foreach line [list \
  [format "top cells: %d, %.1f um2" [dict get $counts all] [dict get $areas all]] \
  [format "in the spine: %d, %.1f um2" [dict get $counts spine] [dict get $areas spine]] \
  [format "spine rows: %.1f um2, %.1f%% used (taps included)" $spine_rows \
    [expr {100.0 * [dict get $areas spine_used] / $spine_rows}]]] {
  puts $line
  puts $channel $line
}
close $channel

# Database and DEF
write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
