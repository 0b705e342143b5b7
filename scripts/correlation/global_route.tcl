# Setup slack of the grade's slice at the end of the route stage's repair on
# the global routes, then with other parasitics on the same netlist. Runs in
# the route stage's own environment, with FLOW_OUT holding a copy of the
# clock tree stage's database. CORRELATION_SWAPS lists state names and the
# SPEF file that each reads on top of the one before.
foreach name {CORRELATION_ENDPOINTS CORRELATION_SWAPS} {
  if {![info exists ::env($name)]} { puts "correlation: $name is not set"; exit 2 }
}
source scripts/correlation/endpoints.tcl

# Stop ahead of the router
# The stage calls detailed_route once its repair is done. We take the
# estimate there and leave before anything is routed or written.
rename detailed_route detailed_route_skipped
proc detailed_route {args} {
  set out $::env(FLOW_OUT)
  set endpoints [read_endpoints $::env(CORRELATION_ENDPOINTS)]
  report_worst_slack -max -digits 2
  report_endpoints $out/global_route.tsv global_route $endpoints ss
  estimate_parasitics -global_routing -spef_file $out/global_route.spef

  # Netlist as the route stage hands it on, without taps, as finish writes it
  set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} ? [[$inst getMaster] getName] : [continue]}
  }]]
  write_verilog -remove_cells $physical $out/global_route.v

  # Both corners take each file alike
  foreach {state spef} $::env(CORRELATION_SWAPS) {
    read_spef $spef
    report_parasitic_annotation > $out/${state}_annotation.txt
    report_endpoints $out/$state.tsv $state $endpoints ss
  }
  write_constraints $out/global_route.sdc
  exit
}

source flow/qpc_slice_1200/route.tcl
