# Scan flops: each DFFHQN becomes the SDFH of its size and Vt, under the
# same name, with its test enable on the scan enable port. The chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for [[$inst getMaster] getName]" }

  # The SDFH has two more pins than the DFFHQN, so the cell is made anew.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
puts "scan flops: $swapped"
