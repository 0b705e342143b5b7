# qpc_slice_1200, the 1.2 GHz speed grade, scan shift mode (times in ps, loads in fF)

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

# The top's registers drive the descriptors and the event credit while
# shifting too, from the same tree, so those inputs keep the 20 ps minimum of
# functional mode (functional constraints, port budgets).
set top_inputs [get_ports {op_data* op_valid evt_credit}]
set core_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {op_credit evt_data* evt_valid scan_out[0] scan_out[1] scan_out[2]}]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]

set_input_delay {*}$core -max 5000 $top_inputs
set_input_delay {*}$core -min 20 $top_inputs
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Clock crossings
# Each chain stays on one clock, and the functional crossings keep the bound
# of functional mode scaled to the shift period. Hold has no meaning between
# the two unrelated clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
