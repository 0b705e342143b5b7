rtl/common/qpc_pkg.sv
rtl/common/sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/top/qpc_event_fifo.sv
tests/unit/top/tb_event_fifo.sv
