# Routing: global route, repair at SS and FF on its wires, detailed route
source $::env(FLOW_SETTINGS)

# Views at both corners and the tree
define_corners ss ff
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner ff $lib }
read_db $::env(FLOW_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
source $::env(FLOW_HOOKS)

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Global route
global_route -verbose -congestion_report_file $reports/congestion.rpt

# Repair on the global routes
set hold_margin 10
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Detailed route, which must end clean
detailed_route -output_drc $reports/route_drc.rpt
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} { error "detailed route left $markers violations, listed in $reports/route_drc.rpt" }
routed_checks $reports

# Database and DEF
write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def
