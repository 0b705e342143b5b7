# Finish: fill, final database, DEF and netlist, then extraction
source $::env(FLOW_SETTINGS)

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
# The routed database, or that of an ECO stage after routing
read_db [expr {[info exists ::env(FLOW_FINISH_DB)] ? $::env(FLOW_FINISH_DB) : "$::env(FLOW_OUT)/routed.odb"}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOOKS)

# Fill
# Filler cells alone, of every Vt beside which a gap may open: they hold
# nothing but the rails, where decap cells added after routing can come too
# close to the wires above them.
set fillers {}
foreach vt {L SL R} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
routed_checks $reports

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical $::env(FLOW_OUT)/final.v

# Extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
report_design_area
