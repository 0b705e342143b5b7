include = ["signoff/qpc_top.limits.toml", "signoff/qpc_top.common.toml"]
design = "designs/qpc_top.json"

[files]
synth = "build/qpc_top/synth.v"
def = "build/qpc_top/final.def"
gds = "build/qpc_top/final.gds"

[[macro]]
name = "qpc_slice"
lef = "build/qpc_top/abstract/qpc_slice.lef"
gds = "build/qpc_slice/final.gds"
lib = { slow = "build/qpc_top/abstract/qpc_slice_ss.lib", typical = "build/qpc_top/abstract/qpc_slice_tt.lib", fast = "build/qpc_top/abstract/qpc_slice_ff.lib" }
