# Timing of the placed slice in scan shift mode, at SS with ideal clocks.
# Registers behind a clock gate whose test enable is held at 1 pass no edge
# in this timer, so they are left out here.
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_OUT)/placed.odb
read_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(FLOW_OUT)/reports
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/placed_shift_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_shift_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
