# qpc_slice_1200, the 1.2 GHz speed grade, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 833.333 [get_ports clk]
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
set_load 5 [get_ports {op_credit evt_data* evt_valid}]
set_load 10 [get_ports {ring_out_* scan_out*}]

# Port budgets, from the mean arrival of each clock at our registers.
#
# The top places the slices in two rows around a 68 um spine that holds the
# dispatcher and the event merge at its centre. The farthest slice pin lies
# 200 um along and 34 um across from there, 234 um of route. At SS that route
# takes 199 ps with three BUFx4 repeaters and the top's register adds 56 ps
# of clock to output, 268 ps in all with the 5% late derate. We allow 30 ps
# of skew between the top's register and ours and round up to 300 ps, in
# both directions.
#
# For hold the released slice took the nearest slice, whose top register
# sits at the pin, with the same 30 ps of skew: an input arrived after 27 ps
# (FF clock to output, early derate) less the skew, rounded to 0, and an
# output had to outlast the top register's hold time at FF (9 ps with
# derate) plus the skew, -40 ps. In the top as built, the registers at the
# slice ports lie in the spine and are clocked from the slices' own tree
# branches. Timed with the slice's views at FF, its data reached every slice
# input at least 49 ps after the slice needed it (descriptors; 54 ps for the
# event credit) and the slice outputs reached the top's registers at least
# 71 ps after they needed them (release 1.1). The grade takes 20 ps of each
# into its budgets, so descriptors and credits in have a minimum of 20 ps and
# events, credits and ring data out one of -20 ps. The top's own hold check
# at every slice pin, through these views, holds the top to them.
#
# Ring hops run from one slice's register to the next slice's, the longest
# from u_slice1 to u_slice2 across the spine: 412 um, 420 ps with repeaters
# and derate, 510 ps with the register and the skew. Each slice keeps its
# own part within 5000 - 28 - 2750 = 2222 ps, and 2222 + 510 fits in 2750,
# so a budget of 2750 ps each way closes every hop.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Descriptors in, credits out
set_input_delay {*}$core -max 300 [get_ports {op_data* op_valid}]
set_input_delay {*}$core -min 20 [get_ports {op_data* op_valid}]
set_output_delay {*}$core -max 300 [get_ports op_credit]
set_output_delay {*}$core -min -20 [get_ports op_credit]

# Events out, credits in
set_output_delay {*}$core -max 300 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$core -min -20 [get_ports {evt_data* evt_valid}]
set_input_delay {*}$core -max 300 [get_ports evt_credit]
set_input_delay {*}$core -min 20 [get_ports evt_credit]

# Core reset, from the top's distribution register
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Register ring and its reset
set_input_delay {*}$ring -max 2750 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 2750 [get_ports ring_out_*]
set_output_delay {*}$ring -min -20 [get_ports ring_out_*]

# Scan ports, half of their chain's period (chains 0 to 2 on clk, 3 on ring_clk)
set_input_delay {*}$core -max 416.667 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 416.667 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# Clock crossings
# The ring node holds its request data stable until the synchronized request
# is seen, and the core holds its answer until the acknowledge returns. We
# bound every path between the clocks to one clk period so those words settle
# before the handshake samples them, and drop hold, which has no meaning
# between asynchronous clocks.
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring reset also enters the core domain, at the node's reset
# synchronizer. It may come as late as its ring budget, so its bound is that
# budget and one clk period.
set_max_delay 3583.333 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
