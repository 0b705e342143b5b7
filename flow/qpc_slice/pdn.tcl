# Power grid of qpc_slice

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Straps sit on the tracks of their layers, M5 over the memories too, and
# the M6 straps are the block's supply pins. The M5 straps come every
# 2.7 um: at 5.4 um the thin rails of the short rows in the memory channels
# carried their current up to 4 um to a strap, and VSS dropped 0.54% there
# against the slice's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their M4 rails join the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Supply pins: the M6 straps, whole
# pdngen pins only the ends of the straps, and the rails and straps where
# they meet the die edge. The top reaches the slice from above, along every
# strap, so each supply pin is made anew from its net's straps on the pin
# layer.
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach strap $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$strap
      $bpin setPlacementStatus FIRM
    }
  }
}
