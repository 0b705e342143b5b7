Slice static drop in the memory channels
========================================

The first sign-off of the routed slice (logic, timing, layout and decks) passed
every check but the static drop on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 613 s
           fail drop/VSS: 0.53686 % (at most 0.5), 3.76 mV at clkbuf_leaf_40_clk (160.65, 36.18)

All 82 points above 2.5 mV lay in the short rows of the channels between the
two memories of a pair, just above their south edges at y = 36 um, with the
clock leaf buffers placed there drawing most of the current. The M1 and M2
rails are 18 nm wide, and with M5 straps every 5.4 um and the memory halo
keeping straps off the channel's sides, the rail at the end of such a row lay
up to 4 um from its strap. VDD dropped 0.47% at the same places.

The M5 straps now come every 2.7 um (``flow/qpc_slice/pdn.tcl``), over the
memories too. The M6 straps, which are the slice's supply pins, are unchanged,
so the top's grid meets them as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 every 5.4 um
     - M5 every 2.7 um
   * - Worst drop, VSS
     - 0.54% (3.76 mV)
     - 0.17% (1.19 mV)
   * - Worst drop, VDD
     - 0.47% (3.26 mV)
     - 0.18% (1.25 mV)
   * - M5 use after global route
     - 12.8%
     - 12.9%
   * - Setup slack, SS, extracted
     - +36.7 ps
     - +30.0 ps
   * - Hold slack, FF, extracted
     - +11.2 ps
     - +9.7 ps

The drop figures are sign-off's, at its workload power of 47.4 mW with the
memories at their Liberty power and ``power.macro_mw``. The slack figures are
the flow's own at each corner, and the change of placement that the new grid
brought moves them more than the grid does.
