# The layout tool's own options and steps, called from the stage scripts in
# flow/ at the points where they differ from plain OpenROAD

# Options of clock_tree_synthesis: a bound on skew, which the tree would
# otherwise spend on timing, and no copies of the clock gates, which keep
# their names for the equivalence checks
proc clock_tree_options {skew} {
  list -max_skew $skew -no_gate_clones
}

# Checks of a routed design beyond the router's own: opens, dead ends and
# loops by metal alone; any fault stops the stage
proc routed_checks {reports} {
  set faults [check_wiring -verbose]
  if {$faults > 0} { error "wiring check: $faults faults" }
}
