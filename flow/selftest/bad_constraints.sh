#!/bin/sh
# A damaged copy of the constraints, for the self-test of the placement
# checks: a port that does not exist, and one output left without a delay.
set -e
sed -e '/set_output_delay.*op_credit/d' "$1" > "$2"
echo 'set_input_delay 0 -clock clk [get_ports no_such_port]' >> "$2"
