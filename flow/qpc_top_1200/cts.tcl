# The released top's cts stage, with the ports' buffers kept
source [file join [file dirname [info script]] port_buffers.tcl]
source flow/qpc_top/cts.tcl
