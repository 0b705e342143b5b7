include = ["signoff/qpc_slice.limits.toml", "signoff/qpc_slice.common.toml"]
name = "qpc_slice-eco"
design = "build/eco/designs/qpc_slice.json"

[files]
synth = "build/eco/qpc_slice/synth.v"
def = "build/eco/qpc_slice/final.def"
gds = "build/eco/qpc_slice/final.gds"

# The late change goes into the frozen routed slice. Its cells take free
# sites, so every frozen cell keeps its place, and the outline and pins stay.
[frozen]
start = "build/qpc_slice/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the length check of writes with immediate is an ECO on the routed slice, which the top places four times as it is"
