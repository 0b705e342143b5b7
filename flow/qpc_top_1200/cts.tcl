# The released top's cts stage, with the ports' buffers kept and hold repair
# with delay cells
source [file join [file dirname [info script]] port_buffers.tcl]
source flow/grade_stages.tcl

# Setup repair stays as released. Kept to the cells of failing paths, it
# left a scan output 370 ps short after the tree, where only new buffers
# on the wire across the die close it.
set grade_setup_options {}

# Release 1.1 repaired the top's hold to 15 ps and signed off at +12.7 ps.
# The slices' views already carry the slices' own margin of 10 ps, so the
# top's own paths are repaired to the same 10 ps.
set grade_hold_margin 10

source flow/qpc_top/cts.tcl
