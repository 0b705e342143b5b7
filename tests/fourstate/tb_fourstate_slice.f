+incdir+model
+incdir+tests/fourstate
rtl/common/qpc_pkg.sv
rtl/common/qpc_sync.sv
rtl/common/qpc_reset_sync.sv
rtl/common/qpc_clock_gate.sv
rtl/common/sram_256x64.sv
rtl/common/sram_256x128.sv
rtl/common/qpc_ring_node.sv
rtl/slice/qpc_secded_enc.sv
rtl/slice/qpc_secded_dec.sv
rtl/slice/qpc_alloc_rule.sv
rtl/slice/qpc_flow_update.sv
rtl/slice/qpc_desc_queue.sv
rtl/slice/qpc_slice_regs.sv
rtl/slice/qpc_slice.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
model/qpc_model_pkg.sv
tests/fourstate/tb_fourstate_slice.sv
