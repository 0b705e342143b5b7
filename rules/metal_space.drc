# Metal spacing at every edge, whatever its length.
#
# The design rule manual of the kit sets each metal layer's spacing by the
# lengths of the two facing edges; the smallest of those spacings holds for
# every pair. This deck measures every gap of each metal layer, in all
# directions and with no filter on edge length, against that smallest
# spacing, so a gap at a line end or another short edge is caught as well
# as one between long edges. The smallest spacings (design rule manual,
# metal spacing rules): M1 to M3 18 nm (M*.S.1), M4 and M5 24 nm (M*.S.1),
# M6 and M7 32 nm (M*.S.1), M8 and M9 40 nm (M*.S.1).
#
# The sign-off command runs it as a deck of our own over the whole GDS (it
# sets $input, $top_cell, $report and $threads); its self-test runs it on a
# small layout of each kind (scripts/metal_space_selftest.py).

source($input, $top_cell)
report("Metal spacing at every edge", $report)
deep
threads(($threads || 4).to_i)

[
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24], ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40]
].each do |name, gds_layer, space_nm|
  metal = input(gds_layer, 0)
  metal.space(space_nm.nm, euclidian).output("#{name}.S.any_edge",
    "#{name}: two edges closer than #{space_nm} nm, whatever their lengths")
end
