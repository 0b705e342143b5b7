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
rtl/top/qpc_cpl_intake.sv
rtl/top/qpc_dispatch.sv
rtl/top/qpc_event_fifo.sv
rtl/top/qpc_event_merge.sv
rtl/top/qpc_flow_hash.sv
rtl/top/qpc_icrc.sv
rtl/top/qpc_ingress.sv
rtl/top/qpc_ingress_field.sv
rtl/top/qpc_top_regs.sv
rtl/top/qpc_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/top/tb_top_reset.sv
