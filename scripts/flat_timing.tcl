# Flat timing of qpc_top at one corner in one mode: the top's final netlist
# with each slice as its own final netlist, both with the parasitics of that
# corner. Writes FLAT_STEM_summary.txt, the worst paths overall and of each
# group, and exits 1 on any negative slack or a group with no path to time.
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

# Groups by where a path starts and ends: inside a slice, into it from the
# top, a port or another slice, out of it, and inside the top alone
set cells {}
foreach slice $::env(FLAT_SLICES) { dict set cells $slice {} }
set top_cells {}
foreach cell [get_cells -hierarchical *] {
  set slice [lindex [split [get_full_name $cell] /] 0]
  if {[dict exists $cells $slice]} { dict lappend cells $slice $cell } else { lappend top_cells $cell }
}
set groups {}
dict for {slice own} $cells {
  set others [concat $top_cells [all_inputs] [all_outputs]]
  dict for {other theirs} $cells { if {$other ne $slice} { lappend others {*}$theirs } }
  if {![llength $own]} { puts "flat timing: no cell in $slice"; exit 2 }
  lappend groups $slice $own $own "into $slice" $others $own "out of $slice" $own $others
}
set top_side [concat $top_cells [all_inputs] [all_outputs]]
lappend groups top $top_side $top_side

set groups_file [open ${stem}_groups.txt w]
file delete ${stem}_groups_setup.txt ${stem}_groups_hold.txt
set group_lines {}
set group_failures {}
set group_worst {max {} min {}}
foreach {name from to} $groups {
  set line [format "%-18s" $name]
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst ne "" && $slack >= $worst} continue
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
    if {$worst eq ""} {
      append line [format " %s %9s" $check none]
      lappend group_failures "$name: no $check path"
      continue
    }
    append line [format " %s %9.1f" $check $worst]
    dict lappend group_worst $side $worst
    if {$worst < 0} { lappend group_failures [format "%s: %s %.1f ps" $name $check $worst] }
    puts $groups_file "$name $check [format %.1f $worst] from $start to $end"
    report_checks -path_delay $side -from $from -to $to -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> ${stem}_groups_$check.txt
  }
  lappend group_lines $line
}
close $groups_file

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
lappend failures {*}$group_failures

# Each path starts and ends somewhere, so the groups must hold the worst one
foreach side {max min} check {setup hold} worst [list $setup $hold] {
  set found [dict get $group_worst $side]
  if {[llength $found] && abs([tcl::mathfunc::min {*}$found] - $worst) > 0.05} {
    lappend failures [format "the groups miss the worst %s path (%.1f ps, groups %.1f ps)" $check $worst [tcl::mathfunc::min {*}$found]]
  }
}

proc slack_text {slack} { expr {$slack eq "" || $slack >= 1e20 ? "none" : [format "%.1f ps" $slack]} }
set summary [open ${stem}_summary.txt w]
set lines [list [format "%s %s: setup %s (TNS %.1f), hold %s (TNS %.1f), pulse width and period failures %d, drivers without parasitics %d" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) [slack_text $setup] $setup_tns [slack_text $hold] $hold_tns $pulse_failures $unannotated]]
foreach line $group_lines { lappend lines "  $line" }
foreach failure $failures { lappend lines "FAIL $failure" }
foreach line $lines {
  puts $summary $line
  puts $line
}
close $summary
if {[llength $failures]} { exit 1 }
