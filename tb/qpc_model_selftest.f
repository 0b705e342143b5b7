-I model
rtl/common/qpc_pkg.sv
model/qpc_model_pkg.sv
tb/qpc_model_selftest.sv
