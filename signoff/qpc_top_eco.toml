include = ["signoff/qpc_top.limits.toml", "signoff/qpc_top.common.toml"]
name = "qpc_top-eco"
design = "build/eco/designs/qpc_top.json"

# The frozen top's layout, with the ECO slice in its four places. The top's
# own DEF is the frozen one, so there is nothing for [frozen] to compare.
[files]
synth = "build/qpc_top/synth.v"
def = "build/qpc_top/final.def"
gds = "build/eco/qpc_top/final.gds"

[[macro]]
name = "qpc_slice"
lef = "build/eco/qpc_top/abstract/qpc_slice.lef"
gds = "build/eco/qpc_slice/final.gds"
lib = { slow = "build/eco/qpc_top/abstract/qpc_slice_ss.lib", typical = "build/eco/qpc_top/abstract/qpc_slice_tt.lib", fast = "build/eco/qpc_top/abstract/qpc_slice_ff.lib" }
report = "build/signoff/qpc_slice_eco/report.json"

