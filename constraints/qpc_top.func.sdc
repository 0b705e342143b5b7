# qpc_top, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 941.176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The memories have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {pkt_tready cpl_ready evt_tdata* evt_tvalid}]
set_load 10 [get_ports {ring_out_* scan_out*}]

# Port budgets, from the mean arrival of each clock at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Packets in, west edge
set_input_delay {*}$core -max 380 [get_ports {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tvalid}]
set_output_delay {*}$core -max 380 [get_ports pkt_tready]
set_output_delay {*}$core -min 0 [get_ports pkt_tready]

# Completions in, west edge
set_input_delay {*}$core -max 470 [get_ports {cpl_data* cpl_valid}]
set_input_delay {*}$core -min 0 [get_ports {cpl_data* cpl_valid}]
set_output_delay {*}$core -max 470 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_ready]

# Events out, east edge
set_output_delay {*}$core -max 425 [get_ports {evt_tdata* evt_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {evt_tdata* evt_tvalid}]
set_input_delay {*}$core -max 425 [get_ports evt_tready]
set_input_delay {*}$core -min 0 [get_ports evt_tready]

# Register ring
set_input_delay {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports, half of their chain's period. Chains 4s to 4s+2 of slice s and
# the top's chains 16 to 18 run on clk, chains 4s+3 and 19 on ring_clk.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain % 4 == 3} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 470.588 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470.588 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 2500 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 2500 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Asynchronous resets
# Each reset asserts at once at its synchronizer, whose core output also
# clears the ready and valid flops at the core ports, and reaches the rest of
# the logic through two register stages. The release is synchronized, so the
# ports have no input delay. We bound the assertion to one period of its clock
# and drop hold.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Every ring node holds its request data stable until the synchronized request
# is seen, and its core holds the answer until the acknowledge returns. We
# bound every path between the clocks to one clk period so those words settle
# before the handshake samples them, and drop hold, which has no meaning
# between asynchronous clocks.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
