include = ["signoff/qpc_slice_1200.limits.toml", "signoff/qpc_slice_1200.common.toml"]
design = "build/grade/designs/qpc_slice.json"

[files]
synth = "build/grade/qpc_slice/synth.v"
def = "build/grade/qpc_slice/final.def"
gds = "build/grade/qpc_slice/final.gds"

# The speed grade is laid out anew, in the released outline and with the
# released pins, so that it takes the released slice's place in the top.
[frozen]
start = "build/qpc_slice/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade's slice drops into the released top floorplan, so its outline and pins are the released slice's"
