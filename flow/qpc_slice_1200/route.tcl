# Routing as in the released slice. The outline is the released one, so
# setup repair on the global routes may take the slice only to the
# utilization cap below, which leaves the hold repair that follows room
# within the outline's target.
set setup_repair_utilization 53.8
rename repair_timing repair_timing_uncapped
proc repair_timing {args} {
  if {"-setup" in $args} { lappend args -max_utilization $::setup_repair_utilization }
  repair_timing_uncapped {*}$args
}
source flow/route.tcl
