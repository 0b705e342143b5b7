rtl/common/qpc_pkg.sv
rtl/common/qpc_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/top/qpc_flow_hash.sv
rtl/top/qpc_cpl_intake.sv
tests/unit/top/tb_cpl_intake.sv
