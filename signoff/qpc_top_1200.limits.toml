# qpc_top_1200: the released top's function as a 1.2 GHz speed grade, with four qpc_slice_1200 partitions.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% per-rail budget; each slice holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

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

# Functional port budgets, from the mean clock arrival at the port registers.
# Each interface's budget holds for both directions of its handshake.

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # the mirror aggregator is adjacent
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"   # clocks and resets
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one hot queue pair with a completion for every packet, 128-byte frames,
# at 200GbE line rate (200e9 / ((128 + 20) * 8) = 168.92 Mpps).
[[goal]]
figure = "bench_hot_qp_mpps"
min = 168.92

# Event latency without contention, from a packet's last beat to its event record.
[[goal]]
figure = "bench_event_latency_cycles"
max = 20
