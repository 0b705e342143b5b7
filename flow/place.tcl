# Placement: global placement, scan stitch, repair, legalization, timing at SS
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

# Pins again, now that the cells have places
set signal_ports [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
global_placement -timing_driven -incremental -density $place_density

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and legalization
# Every port gets a buffer of its own, the scan outputs too. buffer_ports
# leaves out inputs under case analysis, so the scan enable gets its buffer
# by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $scan_enable -buffer_name ${scan_enable}_port \
  -net_name ${scan_enable}_buffered
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
# Setup repair takes out repeaters that the length limit asked for, which
# left the shared address bus of the west memories 95 to 113 um from its
# pins, so the limit is repaired once more.
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

# Timing at SS with ideal clocks
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
check_setup -verbose > $reports/placed_check_setup.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Cell counts: standard cells without taps, then their share by Vt
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 buffers 0 taps 0 memories 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { dict incr counts memories; continue }
  if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts taps; continue }
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt } elseif {[string match *_R $name]} { dict incr counts rvt } else { dict incr counts lvt }
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
}
set die [[ord::get_db_block] getDieArea]
set core_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set summary [open $reports/placed_cells.txt w]
dict for {key value} $counts { puts $summary "$key $value" }
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $summary [format "utilization %.3f" [expr {$area / $core_area}]]
puts $summary "scan_en_fanout [llength [[[ord::get_db_block] findNet $scan_enable] getITerms]]"
close $summary

# Database and DEF
write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
