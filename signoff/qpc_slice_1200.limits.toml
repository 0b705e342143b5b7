# qpc_slice_1200: the released slice's function as a 1.2 GHz speed grade, in the same outline and pins.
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
period_ns = 0.833333           # 1.2 GHz speed grade at SS, 0.63 V, 100 C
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

# The released slice's outline (182.52 x 121.50 um = 22,176 um2, specification,
# section "Outlines"), so that the speed grade drops into the top's floorplan.
# The band is about 1% either way; a change of outline needs a new limit.
[[goal]]
figure = "die_area_um2"
min = 22000
max = 22350
