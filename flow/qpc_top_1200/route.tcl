# The released top's route stage, with the ports' buffers kept
source [file join [file dirname [info script]] port_buffers.tcl]
source flow/qpc_top/route.tcl
