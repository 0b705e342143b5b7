include = ["signoff/qpc_slice.limits.toml", "signoff/qpc_slice.common.toml"]
design = "designs/qpc_slice.json"

[files]
synth = "build/qpc_slice/synth.v"
def = "build/qpc_slice/final.def"
gds = "build/qpc_slice/final.gds"
