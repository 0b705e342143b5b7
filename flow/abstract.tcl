# Abstract views of the slice: its LEF, and its Liberty at one corner a
# session. With two corners loaded, the fast view takes the slow clock to
# output, so the make rules run this once for each.
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_DB)

# The constraints come without set_driving_cell, whose cell would otherwise
# be counted into every arc of the model. A routed slice is timed with its
# tree and its extracted wires, so the views carry its clock latency.
if {[info exists ::env(ABSTRACT_SPEF)]} { set ::clock_tree_built 1 }
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Timing view
write_timing_model -library_name $::env(ABSTRACT_LIBRARY) -cell_name $::env(FLOW_DESIGN) $::env(ABSTRACT_LIB)

# Outline, pins and obstructions, once
# Every layer that the slice uses is closed over its whole area, so the top
# routes across a slice on M7 alone and reaches its supply pins from above.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
