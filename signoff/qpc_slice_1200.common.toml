# Settings of qpc_slice_1200, the speed grade: those of the released slice with the grade's functional constraints

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpc_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_slice_1200.shift.sdc"]

# Port budgets of the slice, derived from the top's floorplan in the
# functional constraints: setup from the farthest slice, hold from the top's
# hold margin at the slice pins as built.
[[timing.port]]
name = ["op_*", "evt_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [-0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [-0.020, 2.75]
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
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's registers drive these in shift mode too, so their inputs keep the
# functional minimum.
[[timing.port]]
name = ["op_*", "evt_credit"]
modes = ["shift"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["op_data[1]"]
reason = "the descriptor's immediate bit repeats what the opcode says, and the slice takes the immediate class from the opcode"

# Scan: the ports stand in the RTL, the flops are swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so functional mode holds scan_en at 0"

# Clock crossings of the ring node: one request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_ring_node.core_ack"]
reason = "four-phase request and acknowledge between the ring node and its core-side responder, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_cmd[0]", "u_ring_node.frame_addr", "u_ring_node.frame_data"]
to = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata"]
reason = "the ring side holds the request fields still while its request is up, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_status", "u_ring_node.resp_data"]
to = ["u_ring_node.frame_status", "u_ring_node.frame_data"]
reason = "the core holds its answer still while its acknowledge is up, and the ring side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_sync_ring_rst.sync_q1"]
modes = ["func"]
reason = "the ring reset clears the core-side responder through a synchronizer of its own in the clk domain"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["shift"]
reason = "in shift mode each chain stays on one clock and the functional crossings carry no test data"

# The kit's deck leaves out some gaps at short edges (its metal spacing rules
# drop a marker that touches a short edge). This deck of our own measures
# every metal gap against the layer's smallest spacing.
[decks]
own = ["rules/metal_space.drc"]
