rtl/top/qpc_flow_hash.sv
tests/unit/ingress/tb_flow_hash.sv
