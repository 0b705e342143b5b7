include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice.json"

[files]
synth = "build/qpc_slice/synth.v"
def = "build/qpc_slice/placed.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_slice.shift.sdc"]

# Port budgets of the slice, derived from the top's floorplan in the
# functional constraints: setup from the farthest slice, hold from the nearest.
[[timing.port]]
name = ["op_*", "evt_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [-0.040, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [-0.040, 2.75]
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
