# Floorplan: die and rows, tracks, memories, pins, taps, power grid, scan flops
source $::env(FLOW_SETTINGS)

# Views and netlist
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Die and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set die_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"

# Memories
# Pairs are filled west to east and the spare width is shared out as equal
# channels between the facing pin edges. The south edge of each memory sits
# on a multiple of the M4 pitch plus the offset that puts its pins on M4
# tracks once turned.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
dict for {master insts} $macros {
  set named [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]]
  dict set macros $master [lmap item $named {lindex $item 1}]
}
set used_width 0.0
set placed_count 0
foreach pair $macro_pairs {
  lassign $pair master first second
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  set used_width [expr {$used_width + 2 * $width}]
  incr placed_count 2
}
if {$placed_count != [tcl::mathop::+ {*}[lmap {m l} $macros {llength $l}]]} {
  error "the floorplan places $placed_count memories, the netlist holds [lmap {m l} $macros {list $m [llength $l]}]"
}
set channel [expr {($die_width - $used_width) / [llength $macro_pairs]}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set m4_pitch 0.048
set pin_offset 0.024
set x 0.0
foreach pair $macro_pairs {
  lassign $pair master first second
  set master_db [[ord::get_db] findMaster $master]
  set width [ord::dbu_to_microns [$master_db getWidth]]
  set height [ord::dbu_to_microns [$master_db getHeight]]
  set y [expr {floor(($die_height - $height - $pin_offset) / $m4_pitch) * $m4_pitch + $pin_offset}]
  foreach index [list $first $second] orient {R180 MX} {
    set inst [lindex [dict get $macros $master] $index]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
      -orientation $orient -exact
    set x [expr {$x + $width + ($orient eq "R180" ? $channel : 0.0)}]
  }
}
puts "memory channels [format %.3f $channel] um"

# Pins on the south edge
set signal_ports [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Power grid
source [file join [file dirname $::env(FLOW_SETTINGS)] pdn.tcl]

# Database and DEF
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
