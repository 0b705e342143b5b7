rtl/common/qpc_pkg.sv
rtl/common/qpc_sync.sv
rtl/common/qpc_ring_node.sv
tests/unit/common/tb_ring_core.sv
tests/unit/common/tb_ring_node.sv
