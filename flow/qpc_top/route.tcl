# Routing of qpc_top: global route, repair at SS and FF, detailed route
source $::env(FLOW_SETTINGS)

# Views at both corners
define_corners ss ff
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner ff $lib }
read_db $::env(FLOW_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
source $::env(FLOW_HOOKS)

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Global route
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then the routes of what moved
# Timing alone is repaired here. A second repair_design put 2,847 buffers
# on nets into and over the slices for the edges that their neighbours
# might throw, which no limit asks for, and left setup 14 ps worse.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/grt_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
write_db $::env(FLOW_OUT)/grt.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def
