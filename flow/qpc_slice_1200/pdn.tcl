# Power grid of the released slice
source flow/qpc_slice/pdn.tcl
