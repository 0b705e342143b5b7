# Layout settings of qpc_top, by stage

# Floorplan
# The die is about 405 x 311 um on the row and site grid. Its exact width is
# chosen so that the east-flush south row puts the slice pins on M5 tracks.
set site_name asap7sc7p5t
set die_target_width 405.0
set die_target_height 311.2

# Slices, in two rows around the spine that holds the top logic. The north
# row is upright and flush with the west edge, the south row mirrored (MX)
# and flush with the east edge, so both face the spine with their pin edge.
# Spine height is the die height less two slice heights.
set slice_master qpc_slice
set north_row {u_slice0 u_slice1}
set south_row {u_slice2 u_slice3}
set slice_gap 12.0
set slice_pin_pitch 0.048

# The monitor's keep-out in the north-east corner, which has its own supply
set keepout_size 25.0

# Event memories at the spine's east end, under the north row. Each pair
# (the two halves of one record) faces a channel of its own with its pin
# edges, the first mirrored (MY) and the second upright, and the pairs
# stand back to back, the last flush with the east edge. A channel leaves
# 14.2 um of rows between the halos, enough to keep its taps.
set fifo_master fakeram_256x64
set fifo_channel 16.2
set fifo_m4_pitch 0.048

# Rows stop this far from every slice and memory.
set block_halo 1.0

# Pins
# Packets enter on the west edge of the south-west strip, which holds the
# ingress, and completions on the west edge of the spine. Events leave on
# the east edge below the memories. The ring, scan and reset ports sit on
# the south edge of the strip, and the clocks enter at the mouth of the
# channel between the south slices.
set strip_west_ports {pkt_*}
set spine_west_ports {cpl_*}
set east_ports {evt_*}
set strip_ports {ring_in_* ring_out_* scan_* rst_n ring_rst_n scan_en}
set clock_ports {clk ring_clk}
set pin_hor_layer M4
set pin_ver_layer M5

# Taps, within the kit's 30 um of every cell. Row pieces narrower than
# 14 um next to a block would get no tap, so the cut drops them and the
# channels between slices stay free of cells.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# Power grid: M1 and M2 rails with M5 and M6 straps for the top's cells,
# M7 straps that reach down to the slices' M6 supply pins, and a mesh of
# M8 and M9 over the die with the top's supply pins on M9
set supply_pin_layer M9

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Placement
set place_density 0.55
set max_fanout 24
set max_wire_length 80

# Scan chains of the top's own flops: ports scan_in[i] and scan_out[i], by
# clock. Chains 0 to 15 are the slices', four a slice in instance order.
set scan_chains {
  {16 clk}
  {17 clk}
  {18 clk}
  {19 ring_clk}
}
set slice_scan_chains 4
set scan_enable scan_en
set sync_first_stage sync_q1
set sync_second_stage sync_q2

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew 50
# The bound on skew leaves the tree builder room to balance. At 60 ps it
# builds a plain tree without intentional skew, which lands each clock
# gate's registers within 20 ps of the registers that feed them at
# FF. Under a bound that is smaller than the reserve that the builder
# keeps for a tree with intentional skew (20 ps at both tops), it builds
# such a tree instead, and balances gated branches against free ones only
# coarsely (run record "The top's clock tree: gated and free branches").
# The port registers are held to their window by the step after the tree.
set clock_skew 60
set clock_cluster_size 24
set clock_cluster_diameter 40
# Ports whose registers must sit near the mean arrival of their clock
set port_register_patterns {pkt_* cpl_* evt_* ring_in_* ring_out_* scan_in* scan_out*}

# A port register more than this early against the mean after the tree gets
# a leaf buffer in front of it (ps, at SS). Sign-off allows 5% of the period
# (41.7 ps at 833 ps), and one leaf stage adds about 40 ps.
set port_register_window 30

# Repair after the tree, in ps, at SS for setup and at FF for hold
set setup_margin 10
set hold_margin 15

# Global route: the platform's share of each layer held back for the
# detailed router
set layer_adjustment 0.25
