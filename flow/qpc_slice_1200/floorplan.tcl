# Floorplan of the released slice, with its pins where the released layout has
# them, so that the speed grade drops into the top's floorplan. The released
# stage places pins by wire length, so its place_pins is replaced here.
rename place_pins place_pins_by_wire_length
proc place_pins {args} { source [file join [file dirname $::env(FLOW_SETTINGS)] pins.tcl] }
source flow/floorplan.tcl
