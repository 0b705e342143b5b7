# Clock tree of qpc_top, repair at SS and FF, legalization
source $::env(FLOW_SETTINGS)

# Views at both corners
define_corners ss ff
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner ff $lib }
read_db $::env(FLOW_OUT)/placed.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
source $::env(FLOW_HOOKS)

# Plan of the trees
#
# clk: one tree from the port at the mouth of the south channel to the
# top's 5,642 registers and clock gate, the four event memories and the
# four slices. A slice pin is a sink whose insertion delay is the clock
# latency that its Liberty view gives, so the builder lands the top's
# registers (those at the slice ports among them) at the slice pin's
# arrival plus that latency, and both ends of every slice port path see
# the same edge.
#
# The event memories stay on clk while the tree is built. The builder
# gives each a leaf of its own under the branches of the registers around
# it, which puts it on the register tree. Taken off and hung on the nearest
# register leaf afterwards, they came later than the registers that write
# them, and hold repair took 220 buffers more (2,339 against 2,117).
#
# ring_clk: one tree to the 130 ring registers and the four slices.
#
# Clock wires are priced on M5 (19 ohm/um), where the trunks run, in place
# of the platform's 51 ohm/um. A slew aim of 50 ps at SS keeps the clock
# pins under the 60 ps limit at TT. The bound on skew (settings) lets the
# builder balance gated branches against free ones without skew on
# purpose; registers on port paths that land early are delayed below.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_options $clock_skew]

# The top's chains walked again by clock leaf, as in the slice
source [file join [file dirname $::env(FLOW_SETTINGS)] .. scan_reorder.tcl]

# Port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Registers on port paths that the tree lands early at SS
source [file join [file dirname $::env(FLOW_SETTINGS)] clock_report.tcl]
delay_early_port_registers ss $port_register_patterns $port_register_window

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt
report_checks -path_delay min -group_path_count 1000 -format end -digits 1 > $reports/cts_hold_before_repair.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 1 > $reports/cts_setup_before_repair.txt

# Repair at both corners, then legalization
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1 > $reports/cts_hold_$corner.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_port_registers $reports/cts_port_registers.txt {ss ff} $port_register_patterns

# Database and DEF
write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
