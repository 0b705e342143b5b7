# qpc_top, scan shift mode (times in ps, loads in fF)

# Clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The memories have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Scan enable held on while shifting
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports take half the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tvalid cpl_data* cpl_valid evt_tready}
set core_outputs {pkt_tready cpl_ready evt_tdata* evt_tvalid}
set ring_inputs {ring_in_*}
set ring_outputs {ring_out_*}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain % 4 == 3} {
    lappend ring_inputs "scan_in\[$chain\]"
    lappend ring_outputs "scan_out\[$chain\]"
  } else {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
  }
}

set_input_delay {*}$core -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$ring -max 5000 [get_ports $ring_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring -max 5000 [get_ports $ring_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_outputs]

# Asynchronous resets
# Each reset asserts at once at its synchronizer, whose core output also
# clears the ready and valid flops at the core ports, and reaches the rest of
# the logic through two register stages. We bound the assertion to one shift
# period and drop hold, since the release is synchronized.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Each chain stays on one clock, and the functional crossings keep the bound
# of functional mode scaled to the shift period. Hold has no meaning between
# the two unrelated clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
