Top placement on the slice's placed view
========================================

The top was placed on the designed floorplan (two slice rows around a 68.31 um
spine, the north-east keep-out closed on every layer, event memories in two
facing pairs at the spine's east end) with the slices as their placed
abstract views, at SS with ideal clocks.

The first placement failed setup by 92 ps on the slices' scan outputs
(``u_slice3/scan_out[0]`` to ``scan_out[12]``), because every scan pin of the
top sat in the south-west strip, about 300 um of wire from the east slices.
The scan ports of ``u_slice1`` and ``u_slice3`` were moved to the mouth of the
channel between the south slices, beside the clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -92 ps
     - +52.8 ps
   * - Worst hold slack (ideal clocks)
     - n/a
     - +14.4 ps
   * - Top cells as placed
     - n/a
     - 27,908

A trial global route after the fix used 6.8% of the routing resources, with
the tightest spot at 115% near (286, 121) um, the east end of the spine. The
slice views used here were written before the slice's clock tree, so pulse
width and clock latency at the slice pins were not judged in this run.
