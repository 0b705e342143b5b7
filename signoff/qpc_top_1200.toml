include = ["signoff/qpc_top_1200.limits.toml", "signoff/qpc_top_1200.common.toml"]
design = "build/grade/designs/qpc_top.json"

[files]
synth = "build/grade/qpc_top/synth.v"
def = "build/grade/qpc_top/final.def"
gds = "build/grade/qpc_top/final.gds"

[[macro]]
name = "qpc_slice"
lef = "build/grade/qpc_top/abstract/qpc_slice.lef"
gds = "build/grade/qpc_slice/final.gds"
lib = { slow = "build/grade/qpc_top/abstract/qpc_slice_ss.lib", typical = "build/grade/qpc_top/abstract/qpc_slice_tt.lib", fast = "build/grade/qpc_top/abstract/qpc_slice_ff.lib" }
report = "build/signoff/qpc_slice_1200/report.json"
