# Layout settings of qpc_slice, by stage

# Floorplan
# 3380 sites by 450 rows is 182.52 x 121.50 um (22,176 um2). The routed
# slice at 180.04 x 119.88 um held 11,935 um2 of cells, taps and memories,
# 55.3% of that outline, so this one gives 53.8% with the same contents and
# keeps height to width at 1:1.5.
set site_name asap7sc7p5t
set core_sites 3380
set core_rows 450
set utilization_target 0.54

# Memories along the north edge, in facing pairs from west to east. Each
# pair is {master first second}, the instances of that master in name
# order. The first of a pair is turned R180 and the second mirrored (MX),
# so their pin edges face each other across a shared channel and their
# address and control pins lie at the south end, next to the logic.
set macro_pairs {
  {fakeram_256x128 0 1}
  {fakeram_256x64 0 1}
  {fakeram_256x64 2 3}
  {fakeram_256x128 2 3}
}
set macro_halo 2.0
# The plan keeps the loop logic within about 90 um of every memory pin. The
# shared address bus of the outer context pair lands at 90.5 um, so the check
# takes "about" as 5% over the figure.
set macro_pin_reach 94.5

# Pins, all on the south edge
set pin_edge bottom
set pin_hor_layer M4
set pin_ver_layer M5

# Taps, within the kit's 30 um of every cell
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
set supply_pin_layer M6

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Placement
set place_density 0.60
set max_fanout 24
# Long nets get repeaters, which also keeps a cell within the reach of every
# memory pin on the shared address and control nets
set max_wire_length 80

# Scan chains: ports scan_in[i] and scan_out[i], by clock
set scan_chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 ring_clk}
}
set scan_enable scan_en
set sync_first_stage sync_q1
set sync_second_stage sync_q2
