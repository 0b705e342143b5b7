# ECO on the routed top of the speed grade: its outputs repaired to the
# margin that flat timing needs.
#
# The port budgets count from a register clocked at the mean arrival (the
# SDC's -reference_pin). The layout tool's timer, in which flat timing runs,
# takes that register's early arrival in a setup check and gives credit for
# the common clock path; the sign-off's timer takes its late arrival. On the
# same netlist, parasitics and constraints of the grade's routed top, the
# scan output of u_slice0's chain 0 then reads +4.6 ps in the first and
# +37.7 ps in the second (run record "Release 1.2: hold buffers and power of
# the speed grade"), and flat timing, with the slices as netlists, read
# -1.0 ps (run grade-flat-12), 10.0 ps under this stage's own reading of the
# same path with the slice's view. Here every output's maximum budget is
# raised by those 10 ps and a margin of 15 ps, setup repair runs on the
# failing paths alone with the extracted routes, only the cells that it
# changes move, and only their nets are routed again.
source $::env(FLOW_SETTINGS)

# Raise of the outputs' maximum budgets: the flat reading's shortfall
# against this stage's and a margin (ps)
set flat_shortfall 10.0
set flat_margin 15.0

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_OUT)/routed.odb
set ::clock_tree_built 1

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOOKS)
# Each input port keeps its lone buffer, as in the stages before
source [file join [file dirname [info script]] port_buffers.tcl]
# Repair options of the speed grade's stages (repair on failing paths only)
source tools/pnr_grade.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# The extracted routes, read back as parasitics, before the constraints,
# whose port budgets count from the clock arrival that the wires give
proc extracted {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_OUT)/reports/$name.spef
  read_spef $::env(FLOW_OUT)/reports/$name.spef
}
extracted eco_before

# The constraints, with each output's maximum budget raised
rename set_output_delay set_output_delay_sdc
proc set_output_delay {args} {
  set index [lsearch -exact $args -max]
  if {$index >= 0} {
    incr index
    lset args $index [expr {[lindex $args $index] + $::flat_shortfall + $::flat_margin}]
  }
  set_output_delay_sdc {*}$args
}
read_sdc $::env(FLOW_SDC)
rename set_output_delay {}
rename set_output_delay_sdc set_output_delay
set_propagated_clock [all_clocks]

report_checks -path_delay max -to [all_outputs] -group_path_count 8 -format full_clock_expanded -digits 1 \
  > $reports/eco_outputs_before.txt
puts "eco: outputs before repair, with the raised budgets"
report_worst_slack -max -digits 1

# What the design holds before repair: each cell's master and nets
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0 {*}[setup_repair_options]

# Cells that repair added, resized or removed, and the nets they touch
set changed_insts {}
set changed_net_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} continue
  lappend changed_insts $inst
  puts "eco: [expr {[dict exists $before $name] ? "resized" : "added"}] $name $master"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend changed_net_names [$net getName] }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] ne "NULL"} continue
  puts "eco: removed $name [lindex $entry 0]"
  lappend changed_net_names {*}[lindex $entry 1]
}
if {![llength $changed_insts] && ![llength $changed_net_names]} {
  error "eco: repair changed nothing, so the stage has no cause"
}

# Placement: only what repair changed moves
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed_insts} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
check_placement -verbose

# Routing: only the nets whose pins changed lose their wires
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set routed_again 0
foreach name [lsort -unique $changed_net_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr routed_again
}
puts "eco: [llength $changed_insts] cells changed, $routed_again nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $reports/eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} { error "detailed route left $markers violations, listed in $reports/eco_route_drc.rpt" }
routed_checks $reports

# Timing after, on the routes extracted again
extracted eco_after
report_checks -path_delay max -to [all_outputs] -group_path_count 8 -format full_clock_expanded -digits 1 \
  > $reports/eco_outputs_after.txt
puts "eco: outputs after repair, with the raised budgets"
report_worst_slack -max -digits 1

write_db $::env(FLOW_OUT)/eco.odb
