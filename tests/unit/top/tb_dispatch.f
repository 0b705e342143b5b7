rtl/common/qpc_pkg.sv
rtl/top/qpc_dispatch.sv
tests/unit/top/tb_dispatch.sv
