# The released top's place stage
source flow/qpc_top/place.tcl
