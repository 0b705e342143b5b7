# Clock tree: trees for clk and ring_clk, memories on the register tree,
# port budgets from the tree, repair at SS and FF, legalization
source $::env(FLOW_SETTINGS)

# Views at both corners and the placed slice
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

# Tree plan
# clk reaches 3,534 scan flops, 487 of them straight from the port and the
# rest behind 13 clock gates (729 behind the lookup gate, 717 behind the
# write gate, 163 behind each queue entry's), and the eight memories.
# ring_clk reaches the ring node's 81 flops. Both ports sit on the south
# edge and the farthest sink lies about 200 um of route away.
#
# The memories stay on clk while the tree is built. The tree builder gives
# each one a leaf buffer of its own under the same branches as the register
# leaves around it, so they sit on the register tree, within a few ps of
# the registers' mean at SS. Taken off the tree and hung on the nearest register
# branch afterwards, five of them came 37 to 40 ps late, because the
# ungated leaves all lie 80 to 90 um from the east memories, and hold repair
# took 900 buffers more.
#
# Clock wires are priced on M5 (19 ohm/um), where the trunks run, not at
# the platform's blend of 51 ohm/um. The tree is built from LVT buffers,
# BUFx12f at the root and BUFx4 to BUFx12f below, which keeps insertion near
# 190 ps at SS and the flops' clock edges near 32 ps at SS and 24 ps at TT,
# under the 60 ps limit. Skew is held to 20 ps, so the registers on port
# paths (through rst_n, nearly all of them) stay within the 30 ps that the
# port budgets allow around the mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_skew 20

# Trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options $clock_skew]

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Repair at SS and FF
# The memories' inputs ask about 50 ps of hold at every corner, and flat
# timing at the top reads hold inside a slice a few ps worse than this
# session, so hold is repaired to a margin of 10 ps.
set hold_margin 10
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Timing at both corners with the tree
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Database and DEF
write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
