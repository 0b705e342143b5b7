Top routing at the slice pin edges
==================================

The first detailed route of the top, on the placed slice's views, did not
close. After 15 rounds the router stopped with 4,583 violations, almost all on
M6 and V6 within a few tracks of the slices' pin edges, in the four places
where each slice's 324 pins sit at a 0.096 um pitch:

.. code-block:: text

   [WARNING DRT-9910] 4583 violations are left after 15 rounds; this call does not close the route.
   violation type: Short
     srcs: net:net10031 inst:u_slice0
     bbox = (0.7570, 188.2240) - (0.8260, 188.2560) on Layer M6

Of these, 1,298 were shorts with a slice's obstruction and the rest spacing
and end-of-line rules between the wires crowded beside them. The slice's
LEF closes M1 to M6 over its whole area, but its obstructions came 23 nm past
the outline (to y = -0.023 um, as far as the implant layers reach). A top wire
that comes up to a pin from outside the slice has to cross that strip, and
the router tried to reach the pins from M6 above instead, inside the slice.

The abstract's obstructions are now cut back to the outline after
``write_abstract_lef``. With the same netlist and settings, the route closed
but for one M4 spacing fault at ``scan_out[10]``, whose pin stood 0.06 um
from ``u_slice2``'s edge. The pin regions of the top now stop a halo (1 um)
short of every slice, and the route closes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Obstructions cut
     - And pins inset
   * - Router violations
     - 4,583
     - 1
     - 0
   * - Detailed route, wall time
     - 134 s
     - 5 s
     - 5 s

The slice's layout does reach past its outline: the via stacks of its supply
grid by up to 23 nm, its rails by 9 nm. The cut view left those out, and the
LEF now carries each such shape as an obstruction (run record "Metal spacing
at the slices' outlines").
