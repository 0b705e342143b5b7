# A damaged copy of the floorplan, for the self-test of the placement checks:
# the fourth memory from the west pushed 8 um east over its neighbour, the
# last one pushed past the die's east edge, and one cell's supply pin cut
# from VDD.
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_db $::env(FLOW_IN)/floorplan.odb

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [list [lindex [$inst getLocation] 0] $inst] }
}
set memories [lmap item [lsort -integer -index 0 $memories] {lindex $item 1}]
foreach memory [list [lindex $memories 3] [lindex $memories end]] {
  lassign [$memory getLocation] x y
  $memory setPlacementStatus PLACED
  $memory setLocation [expr {$x + 8 * [$block getDbUnitsPerMicron]}] $y
  $memory setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FLOW_OUT)/floorplan.odb
