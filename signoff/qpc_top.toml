include = "signoff/qpc_top.limits.toml"
design = "designs/qpc_top.json"

[files]
synth = "build/qpc_top/synth.v"
def = "build/qpc_top/placed.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_top.shift.sdc"]

[[macro]]
name = "qpc_slice"
lef = "build/qpc_top/abstract/qpc_slice.lef"
lib = { slow = "build/qpc_top/abstract/qpc_slice_ss.lib", typical = "build/qpc_top/abstract/qpc_slice_tt.lib", fast = "build/qpc_top/abstract/qpc_slice_ff.lib" }
