# The released top's route stage, with the ports' buffers kept and hold
# repair with delay cells to the grade's margin of 10 ps (see cts.tcl)
source [file join [file dirname [info script]] port_buffers.tcl]
source flow/grade_stages.tcl
set grade_setup_options {}
set grade_hold_margin 10
source flow/qpc_top/route.tcl
