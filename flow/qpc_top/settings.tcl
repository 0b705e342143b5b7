# Floorplan of qpc_top, which the slice's outline, pins and port budgets
# assume

# Die, on the row and site grid of the slice
set core_sites 7409
set core_rows 1141

# Slices: instance, lower left corner in um, orientation. The north row
# stands flush with the west edge and the south row flush with the east
# edge, 12 um apart within a row, around the spine that holds the top logic.
# The north row is upright, with its pins on its south edge, and the south
# row is mirrored, with its pins on its north edge, so both face the spine.
set slice_width 180.036
set slice_height 119.880
set slices {
  {u_slice0 0.000 188.190 R0}
  {u_slice1 192.036 188.190 R0}
  {u_slice2 28.014 0.000 MX}
  {u_slice3 220.050 0.000 MX}
}
set slice_row_gap 12.0

# The monitor's keep-out in the north-east corner, which has its own supply
set keepout {375.086 283.070 400.086 308.070}
