# Late change at its cut points (times in ps, loads in fF)

# The event register's gated clock
create_clock -name clk -period 941.176 [get_ports evt_gclk]

# The record leaves the event register about 150 ps after the edge, the
# descriptor register's outputs a little earlier; the code must reach the
# port within the slice's output budget of 300 ps.
set_input_delay 200 -clock clk [get_ports {rst_n kind_n opcode_n* record*}]
set_output_delay 300 -clock clk [get_ports code*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n kind_n opcode_n* record*}]
set_load 5 [get_ports code*]
