rtl/common/qpc_sync.sv
rtl/common/qpc_reset_sync.sv
rtl/common/qpc_clock_gate.sv
rtl/common/sram_256x64.sv
rtl/common/sram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tests/unit/common/tb_wrappers.sv
