# Setup slack of the routed slice in one state of the correlation: a
# database, Liberty files, constraints and parasitics, with sign-off's
# settings or the flow's. CORRELATION_SPEF may list several files, each read
# on top of the ones before.
foreach name {CORRELATION_STATE CORRELATION_OUT CORRELATION_ENDPOINTS CORRELATION_LEFS CORRELATION_LIBS
              CORRELATION_DB CORRELATION_SDC CORRELATION_SPEF} {
  if {![info exists ::env($name)]} { puts "correlation: $name is not set"; exit 2 }
}
source scripts/correlation/endpoints.tcl
set signoff_order [expr {[info exists ::env(CORRELATION_SIGNOFF_ORDER)] && $::env(CORRELATION_SIGNOFF_ORDER)}]
set signoff_checks [expr {[info exists ::env(CORRELATION_SIGNOFF_CHECKS)] && $::env(CORRELATION_SIGNOFF_CHECKS)}]

foreach lef $::env(CORRELATION_LEFS) { read_lef $lef }
foreach lib $::env(CORRELATION_LIBS) { read_liberty $lib }
read_db $::env(CORRELATION_DB)

# Sign-off reads its parasitics ahead of the constraints as well, so the port
# budgets take their reference registers from the extracted clock tree
if {$signoff_order} { foreach spef $::env(CORRELATION_SPEF) { read_spef $spef } }
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
if {$signoff_checks} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
foreach spef $::env(CORRELATION_SPEF) { read_spef $spef }

# Timer settings of the layout tool's own, such as its joint-input model
if {[info exists ::env(CORRELATION_TIMER)]} { source $::env(CORRELATION_TIMER) }

set stem $::env(CORRELATION_OUT)/$::env(CORRELATION_STATE)
report_parasitic_annotation > ${stem}_annotation.txt
report_endpoints ${stem}.tsv $::env(CORRELATION_STATE) [read_endpoints $::env(CORRELATION_ENDPOINTS)]
write_constraints ${stem}.sdc

if {[info exists ::env(CORRELATION_CLOCK_NETS)]} {
  set channel [open $::env(CORRELATION_CLOCK_NETS) w]
  foreach net [sta::find_all_clk_nets] { puts $channel [get_full_name $net] }
  close $channel
}
