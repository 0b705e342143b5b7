# Classes of the top's paths, for scripts/timing_classes.tcl, at the top
# alone (the slices as views) and flat (the slices as netlists). A path
# within one slice takes the slice's class, prefixed by "slice ".
source [file join [file dirname [info script]] slice.tcl]

proc top_module_class {name} {
  if {[regexp {^u_ingress\.u_hash} $name] || [regexp {^u_cpl_intake\.} $name] || [regexp {^u_dispatch\.} $name]} {
    return "hash/dispatch"
  }
  if {[regexp {^u_ingress\.} $name]} { return "ingress/ICRC" }
  if {[regexp {^u_event_(merge|fifo)\.} $name]} { return "merge/FIFO" }
  return ""
}

proc path_class {start end} {
  set start_slice [regexp {^u_slice[0-3]/} $start]
  set end_slice [regexp {^u_slice[0-3]/} $end]
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  if {$start_slice && $end_slice && [lindex [split $start /] 0] eq [lindex [split $end /] 0]
      && [llength [split $start /]] > 2} {
    # Both ends inside one slice's netlist
    set inner_start [join [lrange [split $start /] 1 end] /]
    set inner_end [join [lrange [split $end /] 1 end] /]
    return "slice [slice_class $inner_start $inner_end]"
  }
  if {$start_slice || $end_slice} { return "slice boundary" }
  if {$start_port || $end_port} { return "ports" }
  # The end's module decides, then the start's
  foreach name [list $end $start] {
    set class [top_module_class $name]
    if {$class ne ""} { return $class }
  }
  return "other"
}
