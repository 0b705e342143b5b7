# Clock tree as in the released slice, with setup repair kept to the cells
# of failing paths and hold repair with delay cells
source flow/grade_stages.tcl
set grade_setup_options [setup_repair_options]
source flow/cts.tcl
