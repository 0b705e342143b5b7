rtl/common/qpc_pkg.sv
rtl/slice/qpc_secded_enc.sv
rtl/slice/qpc_secded_dec.sv
tests/unit/slice/secded_harness.sv
tests/unit/slice/tb_secded.sv
