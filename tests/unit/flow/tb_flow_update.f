+incdir+tests/unit/flow
rtl/common/qpc_pkg.sv
rtl/slice/qpc_alloc_rule.sv
rtl/slice/qpc_flow_update.sv
tests/unit/flow/tb_flow_update.sv
