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
