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

  # The closed layers come 23 nm past the outline, as far as the implants
  # reach, which bars the top's wires from the pins on the edge. Their
  # obstructions are cut back to the outline here; the make rule then adds
  # each metal and cut shape that the slice's layout draws past the outline
  # (scripts/abstract_overhang.py), so the top keeps its spacing from them.
  set die [[ord::get_db_block] getDieArea]
  set outline [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $dbu }]
  lassign $outline die_x0 die_y0 die_x1 die_y1
  set channel [open $::env(ABSTRACT_LEF)]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set line [format "%s%s %s %s %s%s" $head [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
        [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}] $tail]
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    lappend clipped $line
  }
  set channel [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $channel [join $clipped "\n"]
  close $channel
}
