include = "signoff/qpc_top.limits.toml"
design = "designs/qpc_top.json"

[files]
synth = "build/qpc_top/synth.v"
def = "build/qpc_top/final.def"
gds = "build/qpc_top/final.gds"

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
gds = "build/qpc_slice/final.gds"
lib = { slow = "build/qpc_top/abstract/qpc_slice_ss.lib", typical = "build/qpc_top/abstract/qpc_slice_tt.lib", fast = "build/qpc_top/abstract/qpc_slice_ff.lib" }

# Scan: the ports stand in the RTL, the flops are swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so functional mode holds scan_en at 0"

# Asynchronous resets: each port asserts through its reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_q1", "u_core_reset_sync.sync_q2"]
modes = ["func"]
reason = "the core reset asserts at once and is released through a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_q1", "u_ring_reset_sync.sync_q2"]
modes = ["func"]
reason = "the ring reset asserts at once and is released through a two-flop reset synchronizer on ring_clk"

# The ring reset, once synchronized and staged on ring_clk, enters the core
# domain at the top's ring node and at each slice
[[crossing]]
scheme = "reset"
from = ["ring_rst_stage2_n"]
to = ["u_ring_node.u_sync_ring_rst.sync_q1"]
modes = ["func"]
reason = "the ring node clears its core-side responder through a two-flop synchronizer of the ring reset in the clk domain"

[[crossing]]
scheme = "other"
from = ["ring_rst_stage1_n"]
to = ["u_slice*.ring_rst_n"]
modes = ["func"]
reason = "each slice takes the staged ring reset on ring_clk for its ring side and through a synchronizer of its own into clk, which the slice's own sign-off checks"

# Clock crossings of the top's ring node: one request and acknowledge handshake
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

# Supply bumps: each rail has a bump every 50 um, VSS set off from VDD by
# half a pitch, none over the keep-out. A bump feeds its rail along the M9
# straps under its 16 um pad, every 2 um.
[power]
# VDD: 48 bumps, 576 points
sources.VDD = [
  ["M9", 18.2, 7.0], ["M9", 18.2, 9.0], ["M9", 18.2, 11.0], ["M9", 18.2, 13.0], ["M9", 18.2, 15.0], ["M9", 18.2, 17.0], ["M9", 18.2, 19.0], ["M9", 18.2, 21.0], ["M9", 7.4, 7.0], ["M9", 7.4, 9.0], ["M9", 7.4, 11.0], ["M9", 7.4, 13.0], ["M9", 7.4, 15.0], ["M9", 7.4, 17.0], ["M9", 7.4, 19.0], ["M9", 7.4, 21.0],
  ["M9", 61.4, 7.0], ["M9", 61.4, 9.0], ["M9", 61.4, 11.0], ["M9", 61.4, 13.0], ["M9", 61.4, 15.0], ["M9", 61.4, 17.0], ["M9", 61.4, 19.0], ["M9", 61.4, 21.0],
  ["M9", 115.4, 7.0], ["M9", 115.4, 9.0], ["M9", 115.4, 11.0], ["M9", 115.4, 13.0], ["M9", 115.4, 15.0], ["M9", 115.4, 17.0], ["M9", 115.4, 19.0], ["M9", 115.4, 21.0], ["M9", 104.6, 7.0], ["M9", 104.6, 9.0], ["M9", 104.6, 11.0], ["M9", 104.6, 13.0], ["M9", 104.6, 15.0], ["M9", 104.6, 17.0], ["M9", 104.6, 19.0], ["M9", 104.6, 21.0],
  ["M9", 169.4, 7.0], ["M9", 169.4, 9.0], ["M9", 169.4, 11.0], ["M9", 169.4, 13.0], ["M9", 169.4, 15.0], ["M9", 169.4, 17.0], ["M9", 169.4, 19.0], ["M9", 169.4, 21.0], ["M9", 158.6, 7.0], ["M9", 158.6, 9.0], ["M9", 158.6, 11.0], ["M9", 158.6, 13.0], ["M9", 158.6, 15.0], ["M9", 158.6, 17.0], ["M9", 158.6, 19.0], ["M9", 158.6, 21.0],
  ["M9", 212.6, 7.0], ["M9", 212.6, 9.0], ["M9", 212.6, 11.0], ["M9", 212.6, 13.0], ["M9", 212.6, 15.0], ["M9", 212.6, 17.0], ["M9", 212.6, 19.0], ["M9", 212.6, 21.0],
  ["M9", 266.6, 7.0], ["M9", 266.6, 9.0], ["M9", 266.6, 11.0], ["M9", 266.6, 13.0], ["M9", 266.6, 15.0], ["M9", 266.6, 17.0], ["M9", 266.6, 19.0], ["M9", 266.6, 21.0], ["M9", 255.8, 7.0], ["M9", 255.8, 9.0], ["M9", 255.8, 11.0], ["M9", 255.8, 13.0], ["M9", 255.8, 15.0], ["M9", 255.8, 17.0], ["M9", 255.8, 19.0], ["M9", 255.8, 21.0],
  ["M9", 309.8, 7.0], ["M9", 309.8, 9.0], ["M9", 309.8, 11.0], ["M9", 309.8, 13.0], ["M9", 309.8, 15.0], ["M9", 309.8, 17.0], ["M9", 309.8, 19.0], ["M9", 309.8, 21.0],
  ["M9", 363.8, 7.0], ["M9", 363.8, 9.0], ["M9", 363.8, 11.0], ["M9", 363.8, 13.0], ["M9", 363.8, 15.0], ["M9", 363.8, 17.0], ["M9", 363.8, 19.0], ["M9", 363.8, 21.0],
  ["M9", 18.2, 57.0], ["M9", 18.2, 59.0], ["M9", 18.2, 61.0], ["M9", 18.2, 63.0], ["M9", 18.2, 65.0], ["M9", 18.2, 67.0], ["M9", 18.2, 69.0], ["M9", 18.2, 71.0], ["M9", 7.4, 57.0], ["M9", 7.4, 59.0], ["M9", 7.4, 61.0], ["M9", 7.4, 63.0], ["M9", 7.4, 65.0], ["M9", 7.4, 67.0], ["M9", 7.4, 69.0], ["M9", 7.4, 71.0],
  ["M9", 61.4, 57.0], ["M9", 61.4, 59.0], ["M9", 61.4, 61.0], ["M9", 61.4, 63.0], ["M9", 61.4, 65.0], ["M9", 61.4, 67.0], ["M9", 61.4, 69.0], ["M9", 61.4, 71.0],
  ["M9", 115.4, 57.0], ["M9", 115.4, 59.0], ["M9", 115.4, 61.0], ["M9", 115.4, 63.0], ["M9", 115.4, 65.0], ["M9", 115.4, 67.0], ["M9", 115.4, 69.0], ["M9", 115.4, 71.0], ["M9", 104.6, 57.0], ["M9", 104.6, 59.0], ["M9", 104.6, 61.0], ["M9", 104.6, 63.0], ["M9", 104.6, 65.0], ["M9", 104.6, 67.0], ["M9", 104.6, 69.0], ["M9", 104.6, 71.0],
  ["M9", 169.4, 57.0], ["M9", 169.4, 59.0], ["M9", 169.4, 61.0], ["M9", 169.4, 63.0], ["M9", 169.4, 65.0], ["M9", 169.4, 67.0], ["M9", 169.4, 69.0], ["M9", 169.4, 71.0], ["M9", 158.6, 57.0], ["M9", 158.6, 59.0], ["M9", 158.6, 61.0], ["M9", 158.6, 63.0], ["M9", 158.6, 65.0], ["M9", 158.6, 67.0], ["M9", 158.6, 69.0], ["M9", 158.6, 71.0],
  ["M9", 212.6, 57.0], ["M9", 212.6, 59.0], ["M9", 212.6, 61.0], ["M9", 212.6, 63.0], ["M9", 212.6, 65.0], ["M9", 212.6, 67.0], ["M9", 212.6, 69.0], ["M9", 212.6, 71.0],
  ["M9", 266.6, 57.0], ["M9", 266.6, 59.0], ["M9", 266.6, 61.0], ["M9", 266.6, 63.0], ["M9", 266.6, 65.0], ["M9", 266.6, 67.0], ["M9", 266.6, 69.0], ["M9", 266.6, 71.0], ["M9", 255.8, 57.0], ["M9", 255.8, 59.0], ["M9", 255.8, 61.0], ["M9", 255.8, 63.0], ["M9", 255.8, 65.0], ["M9", 255.8, 67.0], ["M9", 255.8, 69.0], ["M9", 255.8, 71.0],
  ["M9", 309.8, 57.0], ["M9", 309.8, 59.0], ["M9", 309.8, 61.0], ["M9", 309.8, 63.0], ["M9", 309.8, 65.0], ["M9", 309.8, 67.0], ["M9", 309.8, 69.0], ["M9", 309.8, 71.0],
  ["M9", 363.8, 57.0], ["M9", 363.8, 59.0], ["M9", 363.8, 61.0], ["M9", 363.8, 63.0], ["M9", 363.8, 65.0], ["M9", 363.8, 67.0], ["M9", 363.8, 69.0], ["M9", 363.8, 71.0],
  ["M9", 18.2, 107.0], ["M9", 18.2, 109.0], ["M9", 18.2, 111.0], ["M9", 18.2, 113.0], ["M9", 18.2, 115.0], ["M9", 18.2, 117.0], ["M9", 18.2, 119.0], ["M9", 18.2, 121.0], ["M9", 7.4, 107.0], ["M9", 7.4, 109.0], ["M9", 7.4, 111.0], ["M9", 7.4, 113.0], ["M9", 7.4, 115.0], ["M9", 7.4, 117.0], ["M9", 7.4, 119.0], ["M9", 7.4, 121.0],
  ["M9", 61.4, 107.0], ["M9", 61.4, 109.0], ["M9", 61.4, 111.0], ["M9", 61.4, 113.0], ["M9", 61.4, 115.0], ["M9", 61.4, 117.0], ["M9", 61.4, 119.0], ["M9", 61.4, 121.0],
  ["M9", 115.4, 107.0], ["M9", 115.4, 109.0], ["M9", 115.4, 111.0], ["M9", 115.4, 113.0], ["M9", 115.4, 115.0], ["M9", 115.4, 117.0], ["M9", 115.4, 119.0], ["M9", 115.4, 121.0], ["M9", 104.6, 107.0], ["M9", 104.6, 109.0], ["M9", 104.6, 111.0], ["M9", 104.6, 113.0], ["M9", 104.6, 115.0], ["M9", 104.6, 117.0], ["M9", 104.6, 119.0], ["M9", 104.6, 121.0],
  ["M9", 169.4, 107.0], ["M9", 169.4, 109.0], ["M9", 169.4, 111.0], ["M9", 169.4, 113.0], ["M9", 169.4, 115.0], ["M9", 169.4, 117.0], ["M9", 169.4, 119.0], ["M9", 169.4, 121.0], ["M9", 158.6, 107.0], ["M9", 158.6, 109.0], ["M9", 158.6, 111.0], ["M9", 158.6, 113.0], ["M9", 158.6, 115.0], ["M9", 158.6, 117.0], ["M9", 158.6, 119.0], ["M9", 158.6, 121.0],
  ["M9", 212.6, 107.0], ["M9", 212.6, 109.0], ["M9", 212.6, 111.0], ["M9", 212.6, 113.0], ["M9", 212.6, 115.0], ["M9", 212.6, 117.0], ["M9", 212.6, 119.0], ["M9", 212.6, 121.0],
  ["M9", 266.6, 107.0], ["M9", 266.6, 109.0], ["M9", 266.6, 111.0], ["M9", 266.6, 113.0], ["M9", 266.6, 115.0], ["M9", 266.6, 117.0], ["M9", 266.6, 119.0], ["M9", 266.6, 121.0], ["M9", 255.8, 107.0], ["M9", 255.8, 109.0], ["M9", 255.8, 111.0], ["M9", 255.8, 113.0], ["M9", 255.8, 115.0], ["M9", 255.8, 117.0], ["M9", 255.8, 119.0], ["M9", 255.8, 121.0],
  ["M9", 309.8, 107.0], ["M9", 309.8, 109.0], ["M9", 309.8, 111.0], ["M9", 309.8, 113.0], ["M9", 309.8, 115.0], ["M9", 309.8, 117.0], ["M9", 309.8, 119.0], ["M9", 309.8, 121.0],
  ["M9", 363.8, 107.0], ["M9", 363.8, 109.0], ["M9", 363.8, 111.0], ["M9", 363.8, 113.0], ["M9", 363.8, 115.0], ["M9", 363.8, 117.0], ["M9", 363.8, 119.0], ["M9", 363.8, 121.0],
  ["M9", 18.2, 157.0], ["M9", 18.2, 159.0], ["M9", 18.2, 161.0], ["M9", 18.2, 163.0], ["M9", 18.2, 165.0], ["M9", 18.2, 167.0], ["M9", 18.2, 169.0], ["M9", 18.2, 171.0], ["M9", 7.4, 157.0], ["M9", 7.4, 159.0], ["M9", 7.4, 161.0], ["M9", 7.4, 163.0], ["M9", 7.4, 165.0], ["M9", 7.4, 167.0], ["M9", 7.4, 169.0], ["M9", 7.4, 171.0],
  ["M9", 61.4, 157.0], ["M9", 61.4, 159.0], ["M9", 61.4, 161.0], ["M9", 61.4, 163.0], ["M9", 61.4, 165.0], ["M9", 61.4, 167.0], ["M9", 61.4, 169.0], ["M9", 61.4, 171.0],
  ["M9", 115.4, 157.0], ["M9", 115.4, 159.0], ["M9", 115.4, 161.0], ["M9", 115.4, 163.0], ["M9", 115.4, 165.0], ["M9", 115.4, 167.0], ["M9", 115.4, 169.0], ["M9", 115.4, 171.0], ["M9", 104.6, 157.0], ["M9", 104.6, 159.0], ["M9", 104.6, 161.0], ["M9", 104.6, 163.0], ["M9", 104.6, 165.0], ["M9", 104.6, 167.0], ["M9", 104.6, 169.0], ["M9", 104.6, 171.0],
  ["M9", 169.4, 157.0], ["M9", 169.4, 159.0], ["M9", 169.4, 161.0], ["M9", 169.4, 163.0], ["M9", 169.4, 165.0], ["M9", 169.4, 167.0], ["M9", 169.4, 169.0], ["M9", 169.4, 171.0], ["M9", 158.6, 157.0], ["M9", 158.6, 159.0], ["M9", 158.6, 161.0], ["M9", 158.6, 163.0], ["M9", 158.6, 165.0], ["M9", 158.6, 167.0], ["M9", 158.6, 169.0], ["M9", 158.6, 171.0],
  ["M9", 212.6, 157.0], ["M9", 212.6, 159.0], ["M9", 212.6, 161.0], ["M9", 212.6, 163.0], ["M9", 212.6, 165.0], ["M9", 212.6, 167.0], ["M9", 212.6, 169.0], ["M9", 212.6, 171.0],
  ["M9", 266.6, 157.0], ["M9", 266.6, 159.0], ["M9", 266.6, 161.0], ["M9", 266.6, 163.0], ["M9", 266.6, 165.0], ["M9", 266.6, 167.0], ["M9", 266.6, 169.0], ["M9", 266.6, 171.0], ["M9", 255.8, 157.0], ["M9", 255.8, 159.0], ["M9", 255.8, 161.0], ["M9", 255.8, 163.0], ["M9", 255.8, 165.0], ["M9", 255.8, 167.0], ["M9", 255.8, 169.0], ["M9", 255.8, 171.0],
  ["M9", 309.8, 157.0], ["M9", 309.8, 159.0], ["M9", 309.8, 161.0], ["M9", 309.8, 163.0], ["M9", 309.8, 165.0], ["M9", 309.8, 167.0], ["M9", 309.8, 169.0], ["M9", 309.8, 171.0],
  ["M9", 363.8, 157.0], ["M9", 363.8, 159.0], ["M9", 363.8, 161.0], ["M9", 363.8, 163.0], ["M9", 363.8, 165.0], ["M9", 363.8, 167.0], ["M9", 363.8, 169.0], ["M9", 363.8, 171.0],
  ["M9", 18.2, 207.0], ["M9", 18.2, 209.0], ["M9", 18.2, 211.0], ["M9", 18.2, 213.0], ["M9", 18.2, 215.0], ["M9", 18.2, 217.0], ["M9", 18.2, 219.0], ["M9", 18.2, 221.0], ["M9", 7.4, 207.0], ["M9", 7.4, 209.0], ["M9", 7.4, 211.0], ["M9", 7.4, 213.0], ["M9", 7.4, 215.0], ["M9", 7.4, 217.0], ["M9", 7.4, 219.0], ["M9", 7.4, 221.0],
  ["M9", 61.4, 207.0], ["M9", 61.4, 209.0], ["M9", 61.4, 211.0], ["M9", 61.4, 213.0], ["M9", 61.4, 215.0], ["M9", 61.4, 217.0], ["M9", 61.4, 219.0], ["M9", 61.4, 221.0],
  ["M9", 115.4, 207.0], ["M9", 115.4, 209.0], ["M9", 115.4, 211.0], ["M9", 115.4, 213.0], ["M9", 115.4, 215.0], ["M9", 115.4, 217.0], ["M9", 115.4, 219.0], ["M9", 115.4, 221.0], ["M9", 104.6, 207.0], ["M9", 104.6, 209.0], ["M9", 104.6, 211.0], ["M9", 104.6, 213.0], ["M9", 104.6, 215.0], ["M9", 104.6, 217.0], ["M9", 104.6, 219.0], ["M9", 104.6, 221.0],
  ["M9", 169.4, 207.0], ["M9", 169.4, 209.0], ["M9", 169.4, 211.0], ["M9", 169.4, 213.0], ["M9", 169.4, 215.0], ["M9", 169.4, 217.0], ["M9", 169.4, 219.0], ["M9", 169.4, 221.0], ["M9", 158.6, 207.0], ["M9", 158.6, 209.0], ["M9", 158.6, 211.0], ["M9", 158.6, 213.0], ["M9", 158.6, 215.0], ["M9", 158.6, 217.0], ["M9", 158.6, 219.0], ["M9", 158.6, 221.0],
  ["M9", 212.6, 207.0], ["M9", 212.6, 209.0], ["M9", 212.6, 211.0], ["M9", 212.6, 213.0], ["M9", 212.6, 215.0], ["M9", 212.6, 217.0], ["M9", 212.6, 219.0], ["M9", 212.6, 221.0],
  ["M9", 266.6, 207.0], ["M9", 266.6, 209.0], ["M9", 266.6, 211.0], ["M9", 266.6, 213.0], ["M9", 266.6, 215.0], ["M9", 266.6, 217.0], ["M9", 266.6, 219.0], ["M9", 266.6, 221.0], ["M9", 255.8, 207.0], ["M9", 255.8, 209.0], ["M9", 255.8, 211.0], ["M9", 255.8, 213.0], ["M9", 255.8, 215.0], ["M9", 255.8, 217.0], ["M9", 255.8, 219.0], ["M9", 255.8, 221.0],
  ["M9", 309.8, 207.0], ["M9", 309.8, 209.0], ["M9", 309.8, 211.0], ["M9", 309.8, 213.0], ["M9", 309.8, 215.0], ["M9", 309.8, 217.0], ["M9", 309.8, 219.0], ["M9", 309.8, 221.0],
  ["M9", 363.8, 207.0], ["M9", 363.8, 209.0], ["M9", 363.8, 211.0], ["M9", 363.8, 213.0], ["M9", 363.8, 215.0], ["M9", 363.8, 217.0], ["M9", 363.8, 219.0], ["M9", 363.8, 221.0],
  ["M9", 18.2, 257.0], ["M9", 18.2, 259.0], ["M9", 18.2, 261.0], ["M9", 18.2, 263.0], ["M9", 18.2, 265.0], ["M9", 18.2, 267.0], ["M9", 18.2, 269.0], ["M9", 18.2, 271.0], ["M9", 7.4, 257.0], ["M9", 7.4, 259.0], ["M9", 7.4, 261.0], ["M9", 7.4, 263.0], ["M9", 7.4, 265.0], ["M9", 7.4, 267.0], ["M9", 7.4, 269.0], ["M9", 7.4, 271.0],
  ["M9", 61.4, 257.0], ["M9", 61.4, 259.0], ["M9", 61.4, 261.0], ["M9", 61.4, 263.0], ["M9", 61.4, 265.0], ["M9", 61.4, 267.0], ["M9", 61.4, 269.0], ["M9", 61.4, 271.0],
  ["M9", 115.4, 257.0], ["M9", 115.4, 259.0], ["M9", 115.4, 261.0], ["M9", 115.4, 263.0], ["M9", 115.4, 265.0], ["M9", 115.4, 267.0], ["M9", 115.4, 269.0], ["M9", 115.4, 271.0], ["M9", 104.6, 257.0], ["M9", 104.6, 259.0], ["M9", 104.6, 261.0], ["M9", 104.6, 263.0], ["M9", 104.6, 265.0], ["M9", 104.6, 267.0], ["M9", 104.6, 269.0], ["M9", 104.6, 271.0],
  ["M9", 169.4, 257.0], ["M9", 169.4, 259.0], ["M9", 169.4, 261.0], ["M9", 169.4, 263.0], ["M9", 169.4, 265.0], ["M9", 169.4, 267.0], ["M9", 169.4, 269.0], ["M9", 169.4, 271.0], ["M9", 158.6, 257.0], ["M9", 158.6, 259.0], ["M9", 158.6, 261.0], ["M9", 158.6, 263.0], ["M9", 158.6, 265.0], ["M9", 158.6, 267.0], ["M9", 158.6, 269.0], ["M9", 158.6, 271.0],
  ["M9", 212.6, 257.0], ["M9", 212.6, 259.0], ["M9", 212.6, 261.0], ["M9", 212.6, 263.0], ["M9", 212.6, 265.0], ["M9", 212.6, 267.0], ["M9", 212.6, 269.0], ["M9", 212.6, 271.0],
  ["M9", 266.6, 257.0], ["M9", 266.6, 259.0], ["M9", 266.6, 261.0], ["M9", 266.6, 263.0], ["M9", 266.6, 265.0], ["M9", 266.6, 267.0], ["M9", 266.6, 269.0], ["M9", 266.6, 271.0], ["M9", 255.8, 257.0], ["M9", 255.8, 259.0], ["M9", 255.8, 261.0], ["M9", 255.8, 263.0], ["M9", 255.8, 265.0], ["M9", 255.8, 267.0], ["M9", 255.8, 269.0], ["M9", 255.8, 271.0],
  ["M9", 309.8, 257.0], ["M9", 309.8, 259.0], ["M9", 309.8, 261.0], ["M9", 309.8, 263.0], ["M9", 309.8, 265.0], ["M9", 309.8, 267.0], ["M9", 309.8, 269.0], ["M9", 309.8, 271.0],
  ["M9", 363.8, 257.0], ["M9", 363.8, 259.0], ["M9", 363.8, 261.0], ["M9", 363.8, 263.0], ["M9", 363.8, 265.0], ["M9", 363.8, 267.0], ["M9", 363.8, 269.0], ["M9", 363.8, 271.0],
]
# VSS: 48 bumps, 576 points
sources.VSS = [
  ["M9", 45.2, 32.0], ["M9", 45.2, 34.0], ["M9", 45.2, 36.0], ["M9", 45.2, 38.0], ["M9", 45.2, 40.0], ["M9", 45.2, 42.0], ["M9", 45.2, 44.0], ["M9", 45.2, 46.0], ["M9", 34.4, 32.0], ["M9", 34.4, 34.0], ["M9", 34.4, 36.0], ["M9", 34.4, 38.0], ["M9", 34.4, 40.0], ["M9", 34.4, 42.0], ["M9", 34.4, 44.0], ["M9", 34.4, 46.0],
  ["M9", 88.4, 32.0], ["M9", 88.4, 34.0], ["M9", 88.4, 36.0], ["M9", 88.4, 38.0], ["M9", 88.4, 40.0], ["M9", 88.4, 42.0], ["M9", 88.4, 44.0], ["M9", 88.4, 46.0],
  ["M9", 142.4, 32.0], ["M9", 142.4, 34.0], ["M9", 142.4, 36.0], ["M9", 142.4, 38.0], ["M9", 142.4, 40.0], ["M9", 142.4, 42.0], ["M9", 142.4, 44.0], ["M9", 142.4, 46.0], ["M9", 131.6, 32.0], ["M9", 131.6, 34.0], ["M9", 131.6, 36.0], ["M9", 131.6, 38.0], ["M9", 131.6, 40.0], ["M9", 131.6, 42.0], ["M9", 131.6, 44.0], ["M9", 131.6, 46.0],
  ["M9", 185.6, 32.0], ["M9", 185.6, 34.0], ["M9", 185.6, 36.0], ["M9", 185.6, 38.0], ["M9", 185.6, 40.0], ["M9", 185.6, 42.0], ["M9", 185.6, 44.0], ["M9", 185.6, 46.0],
  ["M9", 239.6, 32.0], ["M9", 239.6, 34.0], ["M9", 239.6, 36.0], ["M9", 239.6, 38.0], ["M9", 239.6, 40.0], ["M9", 239.6, 42.0], ["M9", 239.6, 44.0], ["M9", 239.6, 46.0],
  ["M9", 293.6, 32.0], ["M9", 293.6, 34.0], ["M9", 293.6, 36.0], ["M9", 293.6, 38.0], ["M9", 293.6, 40.0], ["M9", 293.6, 42.0], ["M9", 293.6, 44.0], ["M9", 293.6, 46.0], ["M9", 282.8, 32.0], ["M9", 282.8, 34.0], ["M9", 282.8, 36.0], ["M9", 282.8, 38.0], ["M9", 282.8, 40.0], ["M9", 282.8, 42.0], ["M9", 282.8, 44.0], ["M9", 282.8, 46.0],
  ["M9", 336.8, 32.0], ["M9", 336.8, 34.0], ["M9", 336.8, 36.0], ["M9", 336.8, 38.0], ["M9", 336.8, 40.0], ["M9", 336.8, 42.0], ["M9", 336.8, 44.0], ["M9", 336.8, 46.0],
  ["M9", 390.8, 32.0], ["M9", 390.8, 34.0], ["M9", 390.8, 36.0], ["M9", 390.8, 38.0], ["M9", 390.8, 40.0], ["M9", 390.8, 42.0], ["M9", 390.8, 44.0], ["M9", 390.8, 46.0], ["M9", 380.0, 32.0], ["M9", 380.0, 34.0], ["M9", 380.0, 36.0], ["M9", 380.0, 38.0], ["M9", 380.0, 40.0], ["M9", 380.0, 42.0], ["M9", 380.0, 44.0], ["M9", 380.0, 46.0],
  ["M9", 45.2, 82.0], ["M9", 45.2, 84.0], ["M9", 45.2, 86.0], ["M9", 45.2, 88.0], ["M9", 45.2, 90.0], ["M9", 45.2, 92.0], ["M9", 45.2, 94.0], ["M9", 45.2, 96.0], ["M9", 34.4, 82.0], ["M9", 34.4, 84.0], ["M9", 34.4, 86.0], ["M9", 34.4, 88.0], ["M9", 34.4, 90.0], ["M9", 34.4, 92.0], ["M9", 34.4, 94.0], ["M9", 34.4, 96.0],
  ["M9", 88.4, 82.0], ["M9", 88.4, 84.0], ["M9", 88.4, 86.0], ["M9", 88.4, 88.0], ["M9", 88.4, 90.0], ["M9", 88.4, 92.0], ["M9", 88.4, 94.0], ["M9", 88.4, 96.0],
  ["M9", 142.4, 82.0], ["M9", 142.4, 84.0], ["M9", 142.4, 86.0], ["M9", 142.4, 88.0], ["M9", 142.4, 90.0], ["M9", 142.4, 92.0], ["M9", 142.4, 94.0], ["M9", 142.4, 96.0], ["M9", 131.6, 82.0], ["M9", 131.6, 84.0], ["M9", 131.6, 86.0], ["M9", 131.6, 88.0], ["M9", 131.6, 90.0], ["M9", 131.6, 92.0], ["M9", 131.6, 94.0], ["M9", 131.6, 96.0],
  ["M9", 185.6, 82.0], ["M9", 185.6, 84.0], ["M9", 185.6, 86.0], ["M9", 185.6, 88.0], ["M9", 185.6, 90.0], ["M9", 185.6, 92.0], ["M9", 185.6, 94.0], ["M9", 185.6, 96.0],
  ["M9", 239.6, 82.0], ["M9", 239.6, 84.0], ["M9", 239.6, 86.0], ["M9", 239.6, 88.0], ["M9", 239.6, 90.0], ["M9", 239.6, 92.0], ["M9", 239.6, 94.0], ["M9", 239.6, 96.0],
  ["M9", 293.6, 82.0], ["M9", 293.6, 84.0], ["M9", 293.6, 86.0], ["M9", 293.6, 88.0], ["M9", 293.6, 90.0], ["M9", 293.6, 92.0], ["M9", 293.6, 94.0], ["M9", 293.6, 96.0], ["M9", 282.8, 82.0], ["M9", 282.8, 84.0], ["M9", 282.8, 86.0], ["M9", 282.8, 88.0], ["M9", 282.8, 90.0], ["M9", 282.8, 92.0], ["M9", 282.8, 94.0], ["M9", 282.8, 96.0],
  ["M9", 336.8, 82.0], ["M9", 336.8, 84.0], ["M9", 336.8, 86.0], ["M9", 336.8, 88.0], ["M9", 336.8, 90.0], ["M9", 336.8, 92.0], ["M9", 336.8, 94.0], ["M9", 336.8, 96.0],
  ["M9", 390.8, 82.0], ["M9", 390.8, 84.0], ["M9", 390.8, 86.0], ["M9", 390.8, 88.0], ["M9", 390.8, 90.0], ["M9", 390.8, 92.0], ["M9", 390.8, 94.0], ["M9", 390.8, 96.0], ["M9", 380.0, 82.0], ["M9", 380.0, 84.0], ["M9", 380.0, 86.0], ["M9", 380.0, 88.0], ["M9", 380.0, 90.0], ["M9", 380.0, 92.0], ["M9", 380.0, 94.0], ["M9", 380.0, 96.0],
  ["M9", 45.2, 132.0], ["M9", 45.2, 134.0], ["M9", 45.2, 136.0], ["M9", 45.2, 138.0], ["M9", 45.2, 140.0], ["M9", 45.2, 142.0], ["M9", 45.2, 144.0], ["M9", 45.2, 146.0], ["M9", 34.4, 132.0], ["M9", 34.4, 134.0], ["M9", 34.4, 136.0], ["M9", 34.4, 138.0], ["M9", 34.4, 140.0], ["M9", 34.4, 142.0], ["M9", 34.4, 144.0], ["M9", 34.4, 146.0],
  ["M9", 88.4, 132.0], ["M9", 88.4, 134.0], ["M9", 88.4, 136.0], ["M9", 88.4, 138.0], ["M9", 88.4, 140.0], ["M9", 88.4, 142.0], ["M9", 88.4, 144.0], ["M9", 88.4, 146.0],
  ["M9", 142.4, 132.0], ["M9", 142.4, 134.0], ["M9", 142.4, 136.0], ["M9", 142.4, 138.0], ["M9", 142.4, 140.0], ["M9", 142.4, 142.0], ["M9", 142.4, 144.0], ["M9", 142.4, 146.0], ["M9", 131.6, 132.0], ["M9", 131.6, 134.0], ["M9", 131.6, 136.0], ["M9", 131.6, 138.0], ["M9", 131.6, 140.0], ["M9", 131.6, 142.0], ["M9", 131.6, 144.0], ["M9", 131.6, 146.0],
  ["M9", 185.6, 132.0], ["M9", 185.6, 134.0], ["M9", 185.6, 136.0], ["M9", 185.6, 138.0], ["M9", 185.6, 140.0], ["M9", 185.6, 142.0], ["M9", 185.6, 144.0], ["M9", 185.6, 146.0],
  ["M9", 239.6, 132.0], ["M9", 239.6, 134.0], ["M9", 239.6, 136.0], ["M9", 239.6, 138.0], ["M9", 239.6, 140.0], ["M9", 239.6, 142.0], ["M9", 239.6, 144.0], ["M9", 239.6, 146.0],
  ["M9", 293.6, 132.0], ["M9", 293.6, 134.0], ["M9", 293.6, 136.0], ["M9", 293.6, 138.0], ["M9", 293.6, 140.0], ["M9", 293.6, 142.0], ["M9", 293.6, 144.0], ["M9", 293.6, 146.0], ["M9", 282.8, 132.0], ["M9", 282.8, 134.0], ["M9", 282.8, 136.0], ["M9", 282.8, 138.0], ["M9", 282.8, 140.0], ["M9", 282.8, 142.0], ["M9", 282.8, 144.0], ["M9", 282.8, 146.0],
  ["M9", 336.8, 132.0], ["M9", 336.8, 134.0], ["M9", 336.8, 136.0], ["M9", 336.8, 138.0], ["M9", 336.8, 140.0], ["M9", 336.8, 142.0], ["M9", 336.8, 144.0], ["M9", 336.8, 146.0],
  ["M9", 390.8, 132.0], ["M9", 390.8, 134.0], ["M9", 390.8, 136.0], ["M9", 390.8, 138.0], ["M9", 390.8, 140.0], ["M9", 390.8, 142.0], ["M9", 390.8, 144.0], ["M9", 390.8, 146.0], ["M9", 380.0, 132.0], ["M9", 380.0, 134.0], ["M9", 380.0, 136.0], ["M9", 380.0, 138.0], ["M9", 380.0, 140.0], ["M9", 380.0, 142.0], ["M9", 380.0, 144.0], ["M9", 380.0, 146.0],
  ["M9", 45.2, 182.0], ["M9", 45.2, 184.0], ["M9", 45.2, 186.0], ["M9", 45.2, 188.0], ["M9", 45.2, 190.0], ["M9", 45.2, 192.0], ["M9", 45.2, 194.0], ["M9", 45.2, 196.0], ["M9", 34.4, 182.0], ["M9", 34.4, 184.0], ["M9", 34.4, 186.0], ["M9", 34.4, 188.0], ["M9", 34.4, 190.0], ["M9", 34.4, 192.0], ["M9", 34.4, 194.0], ["M9", 34.4, 196.0],
  ["M9", 88.4, 182.0], ["M9", 88.4, 184.0], ["M9", 88.4, 186.0], ["M9", 88.4, 188.0], ["M9", 88.4, 190.0], ["M9", 88.4, 192.0], ["M9", 88.4, 194.0], ["M9", 88.4, 196.0],
  ["M9", 142.4, 182.0], ["M9", 142.4, 184.0], ["M9", 142.4, 186.0], ["M9", 142.4, 188.0], ["M9", 142.4, 190.0], ["M9", 142.4, 192.0], ["M9", 142.4, 194.0], ["M9", 142.4, 196.0], ["M9", 131.6, 182.0], ["M9", 131.6, 184.0], ["M9", 131.6, 186.0], ["M9", 131.6, 188.0], ["M9", 131.6, 190.0], ["M9", 131.6, 192.0], ["M9", 131.6, 194.0], ["M9", 131.6, 196.0],
  ["M9", 185.6, 182.0], ["M9", 185.6, 184.0], ["M9", 185.6, 186.0], ["M9", 185.6, 188.0], ["M9", 185.6, 190.0], ["M9", 185.6, 192.0], ["M9", 185.6, 194.0], ["M9", 185.6, 196.0],
  ["M9", 239.6, 182.0], ["M9", 239.6, 184.0], ["M9", 239.6, 186.0], ["M9", 239.6, 188.0], ["M9", 239.6, 190.0], ["M9", 239.6, 192.0], ["M9", 239.6, 194.0], ["M9", 239.6, 196.0],
  ["M9", 293.6, 182.0], ["M9", 293.6, 184.0], ["M9", 293.6, 186.0], ["M9", 293.6, 188.0], ["M9", 293.6, 190.0], ["M9", 293.6, 192.0], ["M9", 293.6, 194.0], ["M9", 293.6, 196.0], ["M9", 282.8, 182.0], ["M9", 282.8, 184.0], ["M9", 282.8, 186.0], ["M9", 282.8, 188.0], ["M9", 282.8, 190.0], ["M9", 282.8, 192.0], ["M9", 282.8, 194.0], ["M9", 282.8, 196.0],
  ["M9", 336.8, 182.0], ["M9", 336.8, 184.0], ["M9", 336.8, 186.0], ["M9", 336.8, 188.0], ["M9", 336.8, 190.0], ["M9", 336.8, 192.0], ["M9", 336.8, 194.0], ["M9", 336.8, 196.0],
  ["M9", 390.8, 182.0], ["M9", 390.8, 184.0], ["M9", 390.8, 186.0], ["M9", 390.8, 188.0], ["M9", 390.8, 190.0], ["M9", 390.8, 192.0], ["M9", 390.8, 194.0], ["M9", 390.8, 196.0], ["M9", 380.0, 182.0], ["M9", 380.0, 184.0], ["M9", 380.0, 186.0], ["M9", 380.0, 188.0], ["M9", 380.0, 190.0], ["M9", 380.0, 192.0], ["M9", 380.0, 194.0], ["M9", 380.0, 196.0],
  ["M9", 45.2, 232.0], ["M9", 45.2, 234.0], ["M9", 45.2, 236.0], ["M9", 45.2, 238.0], ["M9", 45.2, 240.0], ["M9", 45.2, 242.0], ["M9", 45.2, 244.0], ["M9", 45.2, 246.0], ["M9", 34.4, 232.0], ["M9", 34.4, 234.0], ["M9", 34.4, 236.0], ["M9", 34.4, 238.0], ["M9", 34.4, 240.0], ["M9", 34.4, 242.0], ["M9", 34.4, 244.0], ["M9", 34.4, 246.0],
  ["M9", 88.4, 232.0], ["M9", 88.4, 234.0], ["M9", 88.4, 236.0], ["M9", 88.4, 238.0], ["M9", 88.4, 240.0], ["M9", 88.4, 242.0], ["M9", 88.4, 244.0], ["M9", 88.4, 246.0],
  ["M9", 142.4, 232.0], ["M9", 142.4, 234.0], ["M9", 142.4, 236.0], ["M9", 142.4, 238.0], ["M9", 142.4, 240.0], ["M9", 142.4, 242.0], ["M9", 142.4, 244.0], ["M9", 142.4, 246.0], ["M9", 131.6, 232.0], ["M9", 131.6, 234.0], ["M9", 131.6, 236.0], ["M9", 131.6, 238.0], ["M9", 131.6, 240.0], ["M9", 131.6, 242.0], ["M9", 131.6, 244.0], ["M9", 131.6, 246.0],
  ["M9", 185.6, 232.0], ["M9", 185.6, 234.0], ["M9", 185.6, 236.0], ["M9", 185.6, 238.0], ["M9", 185.6, 240.0], ["M9", 185.6, 242.0], ["M9", 185.6, 244.0], ["M9", 185.6, 246.0],
  ["M9", 239.6, 232.0], ["M9", 239.6, 234.0], ["M9", 239.6, 236.0], ["M9", 239.6, 238.0], ["M9", 239.6, 240.0], ["M9", 239.6, 242.0], ["M9", 239.6, 244.0], ["M9", 239.6, 246.0],
  ["M9", 293.6, 232.0], ["M9", 293.6, 234.0], ["M9", 293.6, 236.0], ["M9", 293.6, 238.0], ["M9", 293.6, 240.0], ["M9", 293.6, 242.0], ["M9", 293.6, 244.0], ["M9", 293.6, 246.0], ["M9", 282.8, 232.0], ["M9", 282.8, 234.0], ["M9", 282.8, 236.0], ["M9", 282.8, 238.0], ["M9", 282.8, 240.0], ["M9", 282.8, 242.0], ["M9", 282.8, 244.0], ["M9", 282.8, 246.0],
  ["M9", 336.8, 232.0], ["M9", 336.8, 234.0], ["M9", 336.8, 236.0], ["M9", 336.8, 238.0], ["M9", 336.8, 240.0], ["M9", 336.8, 242.0], ["M9", 336.8, 244.0], ["M9", 336.8, 246.0],
  ["M9", 390.8, 232.0], ["M9", 390.8, 234.0], ["M9", 390.8, 236.0], ["M9", 390.8, 238.0], ["M9", 390.8, 240.0], ["M9", 390.8, 242.0], ["M9", 390.8, 244.0], ["M9", 390.8, 246.0], ["M9", 380.0, 232.0], ["M9", 380.0, 234.0], ["M9", 380.0, 236.0], ["M9", 380.0, 238.0], ["M9", 380.0, 240.0], ["M9", 380.0, 242.0], ["M9", 380.0, 244.0], ["M9", 380.0, 246.0],
  ["M9", 45.2, 282.0], ["M9", 45.2, 284.0], ["M9", 45.2, 286.0], ["M9", 45.2, 288.0], ["M9", 45.2, 290.0], ["M9", 45.2, 292.0], ["M9", 45.2, 294.0], ["M9", 45.2, 296.0], ["M9", 34.4, 282.0], ["M9", 34.4, 284.0], ["M9", 34.4, 286.0], ["M9", 34.4, 288.0], ["M9", 34.4, 290.0], ["M9", 34.4, 292.0], ["M9", 34.4, 294.0], ["M9", 34.4, 296.0],
  ["M9", 88.4, 282.0], ["M9", 88.4, 284.0], ["M9", 88.4, 286.0], ["M9", 88.4, 288.0], ["M9", 88.4, 290.0], ["M9", 88.4, 292.0], ["M9", 88.4, 294.0], ["M9", 88.4, 296.0],
  ["M9", 142.4, 282.0], ["M9", 142.4, 284.0], ["M9", 142.4, 286.0], ["M9", 142.4, 288.0], ["M9", 142.4, 290.0], ["M9", 142.4, 292.0], ["M9", 142.4, 294.0], ["M9", 142.4, 296.0], ["M9", 131.6, 282.0], ["M9", 131.6, 284.0], ["M9", 131.6, 286.0], ["M9", 131.6, 288.0], ["M9", 131.6, 290.0], ["M9", 131.6, 292.0], ["M9", 131.6, 294.0], ["M9", 131.6, 296.0],
  ["M9", 185.6, 282.0], ["M9", 185.6, 284.0], ["M9", 185.6, 286.0], ["M9", 185.6, 288.0], ["M9", 185.6, 290.0], ["M9", 185.6, 292.0], ["M9", 185.6, 294.0], ["M9", 185.6, 296.0],
  ["M9", 239.6, 282.0], ["M9", 239.6, 284.0], ["M9", 239.6, 286.0], ["M9", 239.6, 288.0], ["M9", 239.6, 290.0], ["M9", 239.6, 292.0], ["M9", 239.6, 294.0], ["M9", 239.6, 296.0],
  ["M9", 293.6, 282.0], ["M9", 293.6, 284.0], ["M9", 293.6, 286.0], ["M9", 293.6, 288.0], ["M9", 293.6, 290.0], ["M9", 293.6, 292.0], ["M9", 293.6, 294.0], ["M9", 293.6, 296.0], ["M9", 282.8, 282.0], ["M9", 282.8, 284.0], ["M9", 282.8, 286.0], ["M9", 282.8, 288.0], ["M9", 282.8, 290.0], ["M9", 282.8, 292.0], ["M9", 282.8, 294.0], ["M9", 282.8, 296.0],
  ["M9", 336.8, 282.0], ["M9", 336.8, 284.0], ["M9", 336.8, 286.0], ["M9", 336.8, 288.0], ["M9", 336.8, 290.0], ["M9", 336.8, 292.0], ["M9", 336.8, 294.0], ["M9", 336.8, 296.0],
  ["M9", 369.2, 282.0], ["M9", 369.2, 284.0], ["M9", 369.2, 286.0], ["M9", 369.2, 288.0], ["M9", 369.2, 290.0], ["M9", 369.2, 292.0], ["M9", 369.2, 294.0], ["M9", 369.2, 296.0], ["M9", 358.4, 282.0], ["M9", 358.4, 284.0], ["M9", 358.4, 286.0], ["M9", 358.4, 288.0], ["M9", 358.4, 290.0], ["M9", 358.4, 292.0], ["M9", 358.4, 294.0], ["M9", 358.4, 296.0],
]
