Metal spacing at the slices' outlines
=====================================

What the kit's deck leaves out
------------------------------

The kit's deck sets the spacing of M1 to M3 by the lengths of the two facing
edges, and each of its spacing rules keeps only the markers that touch no
edge of the lengths that another rule covers. M*.S.1 (18 nm) drops every
marker that touches an edge of 36 nm or less, the end of an 18 nm wire among
them, and the other rules drop the same marker again for touching a long
edge. A gap of 14 nm between a wire end and a via pad therefore gives no
marker in any of them.

``rules/metal_space.drc`` measures every gap of M1 to M9, in all directions
and with no filter on edge length, against the smallest spacing that the
design rule manual gives the layer: 18 nm on M1 to M3, 24 nm on M4 and M5,
32 nm on M6 and M7, 40 nm on M8 and M9. A gap under that is a fault
whatever the edges are. The sign-off configurations of all six levels run it
as a deck of our own (``[decks] own``), which the sign-off command runs on
the whole GDS, not on the windows that it samples for the kit's deck.

Its self-test (``make metal-space-selftest``, in ``make signoff`` and CI)
draws a supply via pad of 90 x 34 nm with an 18 nm wire end above it, 14 nm
away in one layout and 18 nm in the other. The deck gives one M3 marker on
the first and none on the second (run ``metal-space-selftest-15``). With the
deck's spacing filtered as the kit's M*.S.1 is, the self-test fails: the
14 nm gap gives no marker (run ``metal-space-selftest-kitfilter``).

Release 1.4's tops
------------------

On the layouts of release 1.4 (rebuilt as ``layouts-15a`` from b666dea; the
top and slice GDS and the slice LEF equal the release's hand-off manifests),
the deck found six markers at three places of the frozen top's GDS, all on
M3, and none in the grade top's (run ``metal-space-15a``):

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Gap
     - Shapes
   * - 241.64 to 241.66, 121.517 to 121.531
     - 14 nm
     - a top wire end (via VIA23 onto M2) above a via pad of ``u_slice3``'s supply grid
   * - 241.70 to 241.72, 121.517 to 121.531
     - 14 nm
     - the same pad, a second top wire end
   * - 303.74 to 303.76, 121.517 to 121.531
     - 14 nm
     - another pad of the same row, a third top wire end

Sign-off's drc group, with the deck in the configuration, fails that top at
the same three places, where the kit's deck on its sampled windows found
nothing beyond the rules that stock blocks break (run ``drc-seed1-15a``,
``--only drc --seed 1``). The ECO top has the same top routing. ``u_slice3`` is placed mirrored (MX)
at the origin, so its pin edge lies at y = 121.5 um, and its supply grid's
via stacks on the edge row reach 17 nm past it on M3 (12 nm on M4, 23 nm on
M5). The slice's LEF showed none of that: its obstructions were cut back to
the outline, since the whole-area obstructions of the first abstract reached
23 nm past it and barred the pins (run record "Top routing at the slice pin
edges"). The top's router kept 18 nm from the outline, not from the pads.

The slice LEF's obstructions past the outline
---------------------------------------------

``scripts/abstract_overhang.py`` runs after the abstract is written. It reads
the slice's GDS, takes each metal and cut shape that lies past the outline,
and adds it to the LEF's obstructions on its layer: 5 rails each on M1 and
M2, 80 via pads each on M3, M4 and M5, and the cuts under them (V0 2,285,
V1 5,970, V2 240, V3 160, V4 160). The pins on M5 stay open, since no pin
lies past the outline. The ECO slice's LEF comes out equal to the frozen
one's, as ``check-eco-abstract`` requires.

With it (layouts ``layouts-15``), the tops' placement is unchanged but for 18
vias of the top's supply grid, which moved 11 nm off the new obstructions;
the routes differ, the detailed router ends with no violation, and the deck
finds no marker on M1 to M9 in the frozen, ECO and grade top GDS (run
``metal-space-15``).

Release 1.5
-----------

Release 1.5's ``make signoff`` (run ``release-1.5a``) rebuilt these layouts
in a clean clone: its top GDS and pictures equal those of ``layouts-15``. The
sign-off command, with the deck in each configuration, passed all six levels
under the release bars, and the manifests of its hand-off sets are those
committed. The run did not pass in one go: the frozen slice's and frozen
top's sign-off runs were stopped part way and run again alone, and the
deck's self-test, whose report paths the deck then resolved from the
layout's folder, failed once and passed with absolute paths; the run table
lists each step.

A second ``make signoff`` from a clean clone (run ``release-1.5b``, 258
minutes) passed every step in one pass, with the same layouts and hand-off
sets. A run of the sign-off command's drc group with ``--seed 1``, whose
windows cover the three places, on the new frozen top was stopped before its
verdict, once for memory and once for time (run ``drc-seed1-15``), so the kit's deck has not been
judged on those windows of release 1.5; the deck of our own has, over the
whole die, in both release runs.

Not covered
-----------

The other rules of the kit's deck still run on the windows that sign-off
samples, a fifth of each die. The device layers of the slice, which also
reach up to 23 nm past its outline, are not in its LEF; the top's rows stop
1 um short of every slice, so no top cell comes near them.
