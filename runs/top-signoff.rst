First sign-off of the top
=========================

The routed top was taken through sign-off twice: the logic, timing, layout
and deck groups alone while the bench was still being mended, then the whole
command. A second whole run, on the layout after one more hold repair at the
completion inputs, was started and had not finished when this record was
written.

Partial run
-----------

Every check of the four groups passed but LVS, and the DRC was stopped before
its end to free the machine for the slice's run:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 474 s
         fail gds/cells: 4 cells differ between the GDS and the database: u_slice2 (qpc_slice)
         is not at its place in the GDS, u_slice3 (qpc_slice) is not at its place in the GDS ...

The GDS merge read the LEF files by relative paths, which KLayout's DEF reader
takes from the DEF's folder. It found no view of ``qpc_slice``, put in an empty
stand-in of no size, and so mirrored the two slices of the south row below the
die's edge instead of in place. The make rule now passes the views by full
paths, and LVS passed on the next GDS (7 of 7 items, 8.7 minutes alone). The
merge script does not yet refuse such a stand-in by itself.

The static drop came out at 1.20% on VDD and 0.99% on VSS with the 48 bumps a
rail, against 2.0%.

Whole runs
----------

The first whole run took 59 minutes at 8 cores. Twenty-eight checks passed;
``levels`` failed because the slice's GDS had been streamed again, with a
changed merge script, while the top's run was going, so no run of the slice
had judged the GDS that the top's configuration names.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
   * - Setup slack, SS (func)
     - +63.0 ps
   * - Hold slack, FF (func and shift)
     - +8.9 ps
   * - Clock skew, latency at SS, clock-pin slew
     - 20.3 ps, 353 ps, 23.4 ps
   * - Port registers from the mean
     - 9.0 ps
   * - Static drop, VDD
     - 1.20% (8.4 mV)
   * - Power (workload, TT)
     - 27.5 mW, 20.0 mW of it in the memories and slices
   * - Cells as placed, cell area
     - 27,441, 4,514 um2
   * - Router violations, DRC markers beyond the kit's stock ones
     - 0, 0
   * - Mutants caught, all and control
     - 96.7%, 95.0%
   * - Hot queue pair, event latency
     - 236.2 Mpps, 16 cycles

The timing figures of paths through the event memories are estimates, since
their views are typical only and carry a 10% derate. The slices are timed by
their Liberty views here, and their memories' and cells' power by the slice's
own run.

Flat timing
-----------

``make flat-timing`` reads the top's and the slice's final netlists and
parasitics, with each slice's SPEF under its instance, and times both modes at
SS and FF. On the top of the first whole run:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +30.0 ps
     - +18.9 ps
   * - func, FF
     - +213.3 ps
     - +8.1 ps
   * - shift, SS
     - +4,494.5 ps
     - +18.9 ps
   * - shift, FF
     - +4,716.5 ps
     - +8.1 ps

The worst setup path lies inside the slices (a counter's carry in
``u_regs``), and the worst hold path at FF is a completion input at the top.
Every driver had parasitics. With the clock period cut to 800 ps the run
failed as it should (setup -106.3 ps), and a missing SPEF stopped the run
before timing.
