# Placement as in the released slice, which places the pins again after
# global placement. Here they stay where the floorplan put them.
rename place_pins place_pins_by_wire_length
proc place_pins {args} { source [file join [file dirname $::env(FLOW_SETTINGS)] pins.tcl] }
source flow/place.tcl
