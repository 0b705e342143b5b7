rtl/common/qpc_pkg.sv
rtl/common/qpc_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/top/qpc_top_regs.sv
tests/unit/top/tb_top_regs.sv
