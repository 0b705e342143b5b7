# The released top's floorplan stage
source flow/qpc_top/floorplan.tcl
