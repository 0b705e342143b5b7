# Routing as in the released slice. The outline is the released one, so
# setup repair on the global routes may take the slice only to the
# utilization cap below, which leaves the hold repair that follows room
# within the outline's target. Setup and hold repair are those of the
# grade's clock tree stage.
source flow/grade_stages.tcl
set setup_repair_utilization 53.8
set grade_setup_options [list -max_utilization $setup_repair_utilization {*}[setup_repair_options]]
source flow/route.tcl
