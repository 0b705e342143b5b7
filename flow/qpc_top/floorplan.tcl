# Floorplan of qpc_top: die, slices, keep-out, event memories, scan ports,
# pins, taps, scan flops and power grid
source $::env(FLOW_SETTINGS)

# Views and netlist
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Die and rows
# Sizes are worked in database units, so that no rounding moves an edge.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} { error "no view of $slice_master" }
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set pin_pitch [dbu $slice_pin_pitch]

set rows [expr {round([dbu $die_target_height] / double($row_height))}]
set sites [expr {[dbu $die_target_width] / $site_width}]
while {($sites * $site_width - $slice_width) % $pin_pitch} { incr sites -1 }
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "die [um $die_width] x [um $die_height] um ($sites sites, $rows rows)"

# Slices
# Both rows step by the slice width and the gap, rounded down to the pin
# pitch, so no gap exceeds the planned one. The north row starts at the west
# edge and the south row ends at the east edge.
set block [ord::get_db_block]
set slice_step [expr {int(floor(($slice_width + [dbu $slice_gap]) / double($pin_pitch))) * $pin_pitch}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]
set slice_places {}
set x 0
foreach name $north_row {
  lappend slice_places $name $x $spine_top R0
  incr x $slice_step
}
set south_start [expr {$die_width - $slice_width - ([llength $south_row] - 1) * $slice_step}]
set x $south_start
foreach name $south_row {
  lappend slice_places $name $x 0 MX
  incr x $slice_step
}
foreach {name x y orient} $slice_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} { error "no slice $name" }
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "slice $name at [um $x] [um $y] $orient"
}
puts "spine [um $spine_bottom] to [um $spine_top] um, [um [expr {$spine_top - $spine_bottom}]] um high"

# Keep-out
# A hard placement blockage and an obstruction on every routing layer keep
# cells, wires and the grid out of the corner.
set keepout [list [expr {$die_width - [dbu $keepout_size]}] [expr {$die_height - [dbu $keepout_size]}] \
  $die_width $die_height]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region [list [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows end at the keep-out, or taps and rails would land in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set count [expr {($keepout_x0 - $row_x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $count [$row_site getWidth]
}

# Event memories
# Bottoms sit on the M4 pitch, which puts the upright and mirrored pins on
# M4 tracks.
set memories [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $fifo_master ? [$inst getName] : [continue]}
}]]
if {[llength $memories] != 4} { error "expected four $fifo_master, found [llength $memories]" }
set memory [$db findMaster $fifo_master]
set memory_width [$memory getWidth]
set memory_height [$memory getHeight]
set m4_pitch [dbu $fifo_m4_pitch]
set memory_y [expr {($spine_top - [dbu $block_halo] - $memory_height) / $m4_pitch * $m4_pitch}]
set pair_width [expr {2 * $memory_width + [dbu $fifo_channel]}]
set memories_west [expr {$die_width - 2 * $pair_width}]
set x $memories_west
foreach {first second} $memories {
  foreach name [list $first $second] orient {MY R0} {
    place_macro -macro_name $name -location [list [um $x] [um $memory_y]] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr x $memory_width
    if {$orient eq "MY"} { incr x [dbu $fifo_channel] }
  }
}
puts "event memories from x [um $memories_west] um, y [um $memory_y] to [um [expr {$memory_y + $memory_height}]] um"

# Scan ports
# The slices' chains go straight to scan_out[15:0]. Synthesis drives every
# scan_out from a buffer of a tie cell, which goes first.
proc drop_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_if_unused $input }
  }
  odb::dbNet_destroy $net
}
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $bterm disconnect
  drop_if_unused $net
}

# Each slice chain leaves on the scan_out of the number of its scan_in.
foreach name [concat $north_row $south_row] {
  set inst [$block findInst $name]
  for {set port 0} {$port < $slice_scan_chains} {incr port} {
    set chain_in [[$inst findITerm "scan_in\[$port\]"] getNet]
    set bterms [$chain_in getBTerms]
    if {[llength $bterms] != 1} { error "$name/scan_in\[$port\] comes from no port" }
    set chain [string map {scan_in scan_out} [[lindex $bterms 0] getName]]
    set iterm [$inst findITerm "scan_out\[$port\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out_$port"]
      $iterm connect $net
    }
    [$block findBTerm $chain] connect $net
  }
}

# Pins
source [file join [file dirname $::env(FLOW_SETTINGS)] pins.tcl]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width $row_min_width

# Scan flops
source [file join [file dirname $::env(FLOW_SETTINGS)] .. scan_swap.tcl]

# Power grid
source [file join [file dirname $::env(FLOW_SETTINGS)] pdn.tcl]

# Database and DEF
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
