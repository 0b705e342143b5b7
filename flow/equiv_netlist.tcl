# Netlist of the placed slice for the equivalence check. The scan outputs
# have no counterpart in the RTL, so this copy leaves them out.
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_OUT)/placed.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

set taps [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $taps $::env(EQUIV_NETLIST)
