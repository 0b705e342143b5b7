# Synthesis of one level with gatesyn. The make rules pass the settings in
# the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_LIBS,
# SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_THREADS, SIGNOFF_DIR for the SDC,
# SYNTH_BLACKBOXES, the hardened blocks, if any, and SYNTH_EFFORT, if any.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries and views
# The first library sets the units (ps, fF), so the memories in ns and pF come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers as written
# Signoff pairs registers by name with the RTL, so constant, equal and
# complementary registers stay as they are written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# Hardened blocks stay instances, timed by their Liberty views.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

# The instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Constraints
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Build
# SYNTH_EFFORT, where the make rules give it, asks for a longer search; the
# released levels build at the default effort.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)]} { set effort [list -effort $::env(SYNTH_EFFORT)] }
synthesize {*}$effort -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.txt
write_netlist $out/synth.v
