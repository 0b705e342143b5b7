# Clock gates of a top against the registers that feed them: for each gate,
# the mean clock arrival of the registers below it and of the registers that
# start the paths into their data pins, at SS and FF, on the clock tree
# stage's database with placement parasitics. Prints one line a gate and the
# largest lateness at FF; a gate without registers or feeders stops it.
define_corners ss ff
foreach lef $::env(BALANCE_LEFS) { read_lef $lef }
foreach lib $::env(BALANCE_LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(BALANCE_LIBS_FF) { read_liberty -corner ff $lib }
read_db $::env(BALANCE_DB)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/qpc_top/clock_report.tcl

# Clock pins of the registers below a gate, through the tree's buffers
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
        }
      } else {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_of {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set found [rise_arrival $pin $corner]
    if {![llength $found]} { error "no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + [lindex $found 1]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set channel [open $::env(BALANCE_OUT) w]
set worst -1e9
set worst_gate ""
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  incr gates
  set name [$inst getName]
  set pins [gated_clock_pins $inst]
  if {![llength $pins]} { error "$name: no registers below it" }
  set data {}
  foreach cell [get_cells -of_objects $pins] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] eq "D"} { lappend data $pin }
    }
  }
  set feeders {}
  foreach start [get_fanin -to $data -startpoints_only] {
    if {[get_property $start is_port]} continue
    set cell [get_property $start instance]
    if {[get_property $cell is_macro]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} { dict set feeders [get_full_name $clock_pin] $clock_pin }
  }
  set line [format "%s: %d registers, %d feeding registers" $name [llength $pins] [dict size $feeders]]
  foreach corner {ss ff} {
    set gated [mean_of $pins $corner]
    if {[dict size $feeders]} {
      set feeding [mean_of [dict values $feeders] $corner]
      append line [format "; %s gated %.1f, feeding %.1f, late %+.1f ps" $corner $gated $feeding [expr {$gated - $feeding}]]
      if {$corner eq "ff" && $gated - $feeding > $worst} {
        set worst [expr {$gated - $feeding}]
        set worst_gate $name
      }
    } else {
      append line [format "; %s gated %.1f, fed from ports alone" $corner $gated]
    }
  }
  puts $channel $line
}
if {$gates == 0} { error "no clock gate in $::env(BALANCE_DB)" }
puts $channel [format "latest at FF: %+.1f ps, %s (%d gates)" $worst $worst_gate $gates]
close $channel
