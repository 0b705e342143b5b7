# qpc_slice: one lookup slice of the queue-pair correlator, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2.5% per-rail budget; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176           # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Slice outline, frozen with the RTL: 182.52 x 121.50 um = 22,176 um2 holds the
# routed slice at 54% utilization (specification, section "Outlines").
# The band is about 1% either way; a change of outline needs a new limit.
[[goal]]
figure = "die_area_um2"
min = 22000
max = 22350
