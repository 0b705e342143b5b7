-I model
rtl/common/qpc_pkg.sv
model/qpc_model_pkg.sv
rtl/top/qpc_flow_hash.sv
rtl/top/qpc_icrc.sv
rtl/top/qpc_ingress_field.sv
rtl/top/qpc_ingress.sv
tests/unit/ingress/tb_ingress.sv
