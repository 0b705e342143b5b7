# Flat timing of qpc_top at one corner in one mode: the top's final netlist
# with each slice as its own final netlist, both with their extracted
# parasitics. Writes FLAT_STEM_summary.txt and the worst paths, and exits 1
# on any negative slack or a check that found nothing to time.
#
# Environment: FLAT_LIBS (cells and memories of the corner, no slice view),
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF,
# FLAT_SLICES (the slice instances), FLAT_SDC, FLAT_MODE, FLAT_CORNER,
# FLAT_STEM.

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SLICES
              FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_STEM} {
  if {![info exists ::env($name)]} { puts "flat timing: $name is not set"; exit 2 }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $file]} { puts "flat timing: no file $file"; exit 2 }
}

# Both levels as one design, the slices as modules, not as their views
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qpc_top

# Parasitics before the constraints, whose port budgets count from the
# clock arrival that the wires give
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $::env(FLAT_SLICES) { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set stem $::env(FLAT_STEM)
report_parasitic_annotation -report_unannotated > ${stem}_annotation.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${stem}_hold.txt
report_check_types -min_pulse_width -min_period -violators -digits 1 > ${stem}_pulse.txt

# Verdict
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set pulse_failures 0
set channel [open ${stem}_pulse.txt]
foreach line [split [read $channel] "\n"] { if {[string match *VIOLATED* $line]} { incr pulse_failures } }
close $channel
set unannotated 0
set channel [open ${stem}_annotation.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {(\d+)\s+(unannotated|partially)} $line -> count]} { incr unannotated $count }
}
close $channel

set failures {}
if {$setup eq "" || $hold eq "" || $setup >= 1e20 || $hold >= 1e20} { lappend failures "no path was timed" }
if {$setup ne "" && $setup < 0} { lappend failures [format "setup %.1f ps" $setup] }
if {$hold ne "" && $hold < 0} { lappend failures [format "hold %.1f ps" $hold] }
if {$pulse_failures} { lappend failures "$pulse_failures pulse width or period checks" }

set summary [open ${stem}_summary.txt w]
set line [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), pulse width and period failures %d, drivers without parasitics %d" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $setup_tns $hold $hold_tns $pulse_failures $unannotated]
puts $summary $line
puts $line
foreach failure $failures {
  puts $summary "FAIL $failure"
  puts "FAIL $failure"
}
close $summary
if {[llength $failures]} { exit 1 }
