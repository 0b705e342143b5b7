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

The whole command ran four times, 44 to 59 minutes each at 8 cores.

1. Twenty-eight checks passed. ``levels`` failed because the slice's GDS had
   been streamed again, with a changed merge script, while the top's run was
   going, so no run of the slice had judged the GDS that the top names. The
   static drop read 1.20%, with the slices' power left out, as the slice's
   own report was being rewritten at the time.
2. With the slice's report in place, each slice counts with its own run's
   47.4 mW, and the drop failed:

   .. code-block:: text

      FAIL  ir           0 of 2 items passed, 1563 s
            fail drop/VDD: 3.2261 % (at most 2), 22.6 mV at u_slice1 (282.066, 248.487)
            fail drop/VSS: 3.1927 % (at most 2), 22.3 mV at u_slice3 (309.906, 59.967)

   The worst points lie at the slices' supply pins, fed from the bumps
   through the M9, M8 and M7 straps at a 10.8 um pitch a rail. The layout
   tool's own drop analysis, with M8 and M9 resistance set so that the grid
   as it stood read about what sign-off read (3.8% and 2.7%), put the mesh
   as the main term. M8 and M9 at their widest 2.0 um read 3.5%, halving
   the pitch of M8 and M9 as well 2.0%, and of M7 too 1.3%. At 2.0 um on a
   5.4 um pitch the straps of the two rails broke the 1.0 um wide-metal
   spacing (259 router markers on M8 and M9), so M8 and M9 are 1.6 um wide,
   which read 1.4%. Each bump now feeds 24 points on the straps under its pad
   instead of 12.
3. Everything passed, but ``levels`` failed on a pending row that covered a
   failure which no longer occurs; the row was removed.
4. After the slice rows were moved 48 nm closer (11.964 um gaps, so no gap
   exceeds 12 um), the whole run passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 4
   * - Verdict
     - FAIL (levels)
     - FAIL (ir)
     - PASS
   * - Setup slack, SS (func)
     - +63.0 ps
     - +51.9 ps
     - +69.4 ps
   * - Hold slack, FF (func and shift)
     - +8.9 ps
     - +6.3 ps
     - +7.8 ps
   * - Clock skew, latency at SS, clock-pin slew
     - 20.3 ps, 353 ps, 23.4 ps
     -
     - 15.8 ps, 358 ps, 24.2 ps
   * - Port registers from the mean
     - 9.0 ps
     -
     - 7.5 ps
   * - Static drop, worst rail
     - 1.20% (slices left out)
     - 3.23%
     - 1.65% (11.5 mV)
   * - Power (workload, TT)
     - 27.5 mW
     - 217.2 mW
     - 217.0 mW, 209.7 mW of it in the memories and slices
   * - Cells, cell area (final, without fill and taps)
     - 27,441, 4,514 um2
     - 27,550, 4,548 um2
     - 27,114, 4,461 um2
   * - Router violations, DRC markers beyond the kit's stock ones
     - 0, 0
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Hot queue pair, event latency
     - 236.2 Mpps, 16 cycles
     - 236.2 Mpps, 16 cycles
     - 236.2 Mpps, 16 cycles

The timing figures of paths through the event memories are estimates, since
their views are typical only and carry a 10% derate, and so are the power and
drop, since the memories draw what the configuration states. The slices are
timed by their Liberty views here, and their power is that of the slice's own
run. The DRC ran on 248 of the die's 1,240 windows of 10 um, as the sign-off
command draws them.

Flat timing
-----------

``make flat-timing`` reads the top's and the slice's final netlists and
parasitics, with each slice's SPEF under its instance, and times both modes at
SS and FF. On the top of the first and the last whole run:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, run 1
     - Hold, run 1
     - Setup, run 4
     - Hold, run 4
   * - func, SS
     - +30.0 ps
     - +18.9 ps
     - +31.3 ps
     - +22.2 ps
   * - func, FF
     - +213.3 ps
     - +8.1 ps
     - +207.6 ps
     - +7.8 ps
   * - shift, SS
     - +4,494.5 ps
     - +18.9 ps
     - +4,478.0 ps
     - +22.2 ps
   * - shift, FF
     - +4,716.5 ps
     - +8.1 ps
     - +4,713.0 ps
     - +7.8 ps

The worst setup path lies inside the slices (a counter's carry in ``u_regs``
in run 1, the per-flow update into ``write_ctx`` in run 4), and the worst
hold path at FF is a completion input at the top.
Every driver had parasitics. With the clock period cut to 800 ps the run
failed as it should (setup -106.3 ps), and a missing SPEF stopped the run
before timing.
