# Classes of the slice's paths, for scripts/timing_classes.tcl. Names are
# those of the flattened slice netlist; a flat top prefixes them with the
# slice instance, which slice_class strips first.
proc slice_class {start end} {
  set macro {g_way\[[0-9]\]\.u_(tag|ctx)_ram\.u_ram/}
  if {[regexp $macro $start]} { return "memory read" }
  foreach name [list $start $end] {
    if {[regexp {^(u_queue\.|in_data|in_valid|\\?u_desc_cg)} $name]} { return "queue" }
  }
  foreach name [list $start $end] {
    if {[regexp {^(op_desc|way_|write_|evt_data|evt_valid|update_valid|lookup_valid|u_length_check|u_lookup_cg|u_write_cg|u_evt_cg|lfsr|count_|credit)} $name]} {
      return "update loop"
    }
  }
  if {[regexp $macro $end]} { return "update loop" }
  if {[regexp {^u_ring_node\.} $start] || [regexp {^u_ring_node\.} $end]} { return "ring node" }
  if {[regexp {^u_regs\.} $end]} { return "counters" }
  return "other"
}

proc path_class {start end} {
  # A port has no instance part
  if {[string first / $start] < 0 || [string first / $end] < 0} { return "ports" }
  return [slice_class $start $end]
}
