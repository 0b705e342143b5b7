# Power grid of qpc_top

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 and M6 straps feed the top's own rows and stop at the slices, which
# close M1 to M6. The M7 straps run over everything and take the slices' M6
# supply pins from above, and the M8 and M9 mesh feeds them all. Straps in
# the keep-out are cut by its obstructions.
#
# Each slice draws about 47 mW, and with M7 to M9 at a 10.8 um pitch the
# drop from the bumps to the slices' pins came to 3.2% of each rail. M7 to
# M9 now carry a strap of each rail every 5.4 um, M8 and M9 at 1.6 um, which
# keeps them more than the 1.0 um apart that the wide-metal rule asks (2.0 um
# is the layers' widest).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 stand closer than the spacing rules of
# V6 and V8 allow, so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins join the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Event memories: their M4 rails join the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $fifo_master \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
