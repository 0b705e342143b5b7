Slice address bus reach after placement
=======================================

Once the per-flow machine changed and the slice was synthesized again, the
floorplan check failed on the placed slice:

.. code-block:: text

   FAIL g_way\[0\].u_ctx_ram.u_ram/addr_in[0] has its nearest cell rebuffer1561 106.4 um away, over 94 um
   floorplan check: 6 failures

The shared address bus of the four west memories was driven by one buffer
that setup repair had put in, after it took out the repeaters that the 80 um
wire length limit had asked for. The same placement on the old grid failed
the same way (up to 113 um), so the grid change was not the cause.

Placement now repairs the wire length limit once more after setup repair. It
adds 46 buffers in 43 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Floorplan check failures
     - 6
     - 0
   * - Setup slack, SS, ideal clocks
     - +40.2 ps
     - +31.9 ps
   * - Cells as placed
     - 19,705
     - 19,751
   * - Setup and hold slack, extracted (SS, FF)
     - +30.0 ps, +9.7 ps
     - +31.5 ps, +9.7 ps

The placed netlist was again proved equal to the RTL by the equivalence
target.
