# Extraction of the final database as the flow's finish stage runs it, with
# the cut layers' resistance in ohms from CORRELATION_CUTS (layer and value
# pairs) where given
foreach name {CORRELATION_DB CORRELATION_SPEF} {
  if {![info exists ::env($name)]} { puts "correlation: $name is not set"; exit 2 }
}
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(CORRELATION_DB)

# The platform's via values are in the Liberty files' kohm, so they reach
# the cut layers as sign-off's ohms only once the libraries are read
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CORRELATION_CUTS)]} {
  foreach {layer ohms} $::env(CORRELATION_CUTS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance]" }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CORRELATION_SPEF)
