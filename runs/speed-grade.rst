Speed grade at 1.2 GHz: reading of release 1.0 and closure
===========================================================

The speed grade runs the released function (the frozen RTL with the late
change) with ``clk`` at 833.333 ps at SS, in the released slice outline and
top floorplan. Before building anything we timed the released layouts at the
new period, to see which classes of paths miss and by how much.

Release 1.0 at 833.333 ps
-------------------------

``make grade-study`` times the ECO design's sign-off netlists and
parasitics (runs ``qpc_slice-eco`` and ``qpc_top-eco`` of release 1.0) with
the speed grade's constraints: the slice alone, the top alone with the
slice's views, and both levels flat, each at SS for setup and FF for hold in
both modes. ``scripts/timing_classes.tcl`` sorts every failing endpoint into
a class by the names of its start and end (``scripts/classes/``) and keeps
the worst path of each class. The listings are in
``build/grade/study/*_endpoints.txt``.

Only setup at SS in functional mode fails. Hold at FF and shift mode pass at
both levels and flat, since neither depends on the core clock's period.

.. list-table:: Failing endpoints at SS, functional mode, 833.333 ps
   :header-rows: 1

   * - Level
     - Class
     - Worst slack
     - Endpoints
     - Worst path: cells (SLVT), cell delay, wire delay, wire
   * - slice
     - update loop
     - -81.8 ps
     - 739
     - 26 (13), 753.6 ps, 7.8 ps, 103.5 um, ``op_desc[97]`` to ``write_ctx[2][105]``
   * - slice
     - counters
     - -72.6 ps
     - 19
     - 21 (0), 762.7 ps, 3.5 ps, 32.8 um, ``u_regs.untracked[0]`` to ``[28]``
   * - slice
     - memory read into the decoders
     - -64.4 ps
     - 135
     - 17 (3), 569.7 ps, 10.9 ps, 92.8 um, tag macro ``rd_out[1]`` to ``way_hit[0]``
   * - slice
     - descriptor queue, ports, ring node
     - none
     - 0
     -
   * - top
     - ingress and ICRC
     - -24.2 ps
     - 5
     - 26 (20), 673.9 ps, 2.6 ps, 36.9 um, ``u_ingress.c_read`` to ``head_q[55]``
   * - top
     - ports (``evt_tready``)
     - -15.8 ps
     - 47
     - 10 (6), 288.0 ps, 9.5 ps, 104.3 um, ``evt_tready`` to ``u_event_fifo.evt_tdata[103]``
   * - top
     - event merge and FIFO
     - -8.6 ps
     - 2
     - 25 (16), 670.0 ps, 13.1 ps, 135.6 um, ``u_event_merge.last[0]`` to ``rec_data[11]``
   * - top
     - hash and dispatch, slice boundary
     - none
     - 0
     -
   * - flat
     - inside the slices (update loop, counters, memory read)
     - -87.0, -72.6, -64.3 ps
     - 2,956, 76, 540
     - as in the slice alone
   * - flat
     - top classes, slice boundary
     - as at the top alone; ports -20.1 ps (49)
     - 5, 49, 2, 0
     - as at the top alone

The wire on the worst paths is short (under 14 ps), so the misses are logic
depth, and the slice's classes need 8 to 10% less cell delay. Two things in
the paths say that synthesis for the shorter clock comes first. The counters
are 32-bit incrementers built as ripple chains of 20 OR gates, which the
released synthesis could afford at 941 ps. And the loop's worst path already
has half of its cells in SLVT, so SLVT alone on the released netlist would
not gain the 82 ps. Nothing fails at the slice boundary or in the descriptor
queue, so the slice's port budgets were not the limit.

Attempt 1: synthesis for 833 ps
-------------------------------

The slice was synthesized again from the ECO sources, now with the length
check's flop in the netlist and on a scan chain, against the 833.333 ps
constraints and at high effort (``make grade-synth-slice``). The synthesis
estimate missed by 15 ps, with 7.8% of the cells in SLVT. The layout ran the
released stage scripts with two changes: the released pins, placed from a
committed list (``flow/qpc_slice_1200/pins.tcl``, written by
``scripts/slice_pins.py`` from the released DEF and checked against it by
``make grade-check-pins``), and no second pin placement after global
placement. Repair in every stage swaps Vt and sizes cells as in release 1.0.

Sign-off timing of this layout (``signoff run --only
timing,electrical``) passed: setup +19.9 ps at SS and hold +9.9 ps at FF. But
the target check failed:

.. code-block:: text

   note: slice: SLVT on 2332 of 22799 cells, 10.2% (at most 35%)
   FAIL utilization 54.0% is over the target of 54%

The slice held 11,979.3 um2 of cells, taps and memories, 54.02% of the
released outline, against 53.87% in release 1.0. Of the 32.5 um2 more, 17 um2
was logic and 15 um2 buffers and inverters. The setup repair on the global
routes had resized 7,985 cells (2,685 up, 4,327 to another Vt) against an
estimate of -6.3 ps, which sign-off later read as +19.9 ps. A synthesis at
the highest effort saved 12 um2 before layout and 2 um2 after it (54.01%),
so the area comes from repair, not from synthesis.

Attempt 2: repair within the outline
------------------------------------

The outline is the released one, so repair may use only the area that the
target leaves. The grade's route stage (``flow/qpc_slice_1200/route.tcl``)
caps setup repair on the global routes at 53.8% utilization, which leaves the
hold repair that follows about 0.2% (44 um2). The repair then sized 1,437
cells up, 1,974 down and 3,867 to another Vt, reached 0 ps at global route,
and the hold repair added 469 buffers. The slice holds 11,946.4 um2, 53.87%.

.. list-table:: Slice, before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (941 ps)
     - Attempt 1 (833 ps)
     - Attempt 2 (833 ps)
   * - Utilization
     - 53.87%
     - 54.02%
     - 53.87%
   * - SLVT share as placed
     - 3.5%
     - 11.0%
     - 11.0%
   * - Hold buffers, clock tree stage
     - 2,258
     - 2,176
     - 2,176
   * - Hold buffers, routing stage
     - 364
     - 436
     - 469

Hold buffers are counted from the layout logs (``Inserted N hold buffers``);
the top of the speed grade took 2,545 at the clock tree stage and 1,869 on
the global routes, against 2,798 and 1,985 in release 1.0.

Sign-off of the slice
~~~~~~~~~~~~~~~~~~~~~

The whole run of this layout (``signoff run signoff/qpc_slice_1200.toml
--record``) first passed 25 checks and failed ``bench``, ``coverage``,
``mutants`` and ``gatesim``, all on one run of the bench (see "The resets
case's watchdog" below). With the case's watchdog fixed, the whole run
again with ``--record`` gave ``SIGNOFF PASS``, 29 checks, among them
``frozen`` (pins, pin order and outline unchanged from the released DEF),
``equiv``, ``rtl``, ``crossings``, ``drc``, ``ir`` and ``slack``: setup
+18.8 ps at SS (a tag memory's read into ``way_hit[1]``) and hold +9.8 ps at
FF. The grade's own bench passed all 12 runs (16 items), gate-level
simulation of the synthesis and final netlists 24 items, coverage 99.81% of
lines and 99.60% of branches, and mutants 29 of 30 (all) and 17 of 20
(control). The survivors are 13, 90, 96 and 106, as in the ECO design's run,
whose RTL and bench are the same. Its 15 figures equal the committed rows of
``runs/signoff.csv`` exactly, so the file did not change.

The other physical means were not needed. No class failed after synthesis,
so the loop's cells keep the released placement settings and the clock tree
has no useful skew. The slice's port budgets were derived again for the
shorter cycle (specification, section "Speed grade"); they stay at 300 ps,
since they follow the route from the top's registers, not the period.

Equivalence self-test
---------------------

The equivalence self-test on the slice's gap count depended on machine load.
Its swap (``evt_data[20]``) shows only in a GAP record, which needs a hit on a
stored flow and then a PSN beyond the window, and the checker reaches that
state only through timed random walks from reset. It found the swap after 700
and 1,068 frames on a quiet machine, and ended undecided under load (exit 2
after 491 s in the release-1.0 run, and after 364 s in a rerun with the load
rising to 5.8). The checker's only bound that does not count time
(``budget_steps``) drops the synthesis-stage hints, and with it even the
undamaged slice check ended undecided, so the bound stays in wall time. The
gap-count case gave way to the next expected PSN that a new flow writes to
the context memory (``write_ctx[0][100]``, a swapped XOR in the per-flow
machine's PSN adder), which shows at ``g_way[0].u_ctx_ram.u_ram.wd_in[127]``
on one of the first operations after the table clear. The decoder case
stays, and the ICRC case stays a listed miss.

.. code-block:: text

   _31402_: XOR2x2_ASAP7_75t_L swapped for XNOR2x2_ASAP7_75t_L, 2 gates before \write_ctx[0][100]$_SDFF_PP0_
   qpc_slice: NOT-EQUIVALENT (exit 1), 0 of 1032 compare points proved, 0 open, skipped or one-sided, 26.1 s wall, 59.0 s CPU
     differs: g_way[0].u_ctx_ram.u_ram.wd_in[127] against g_way[0].u_ctx_ram.u_ram.wd_in[127], after 552 frames

Three runs of ``make equiv-final-selftest`` in a row, while sign-off and
layout runs of the speed grade shared the machine, found both swaps:

.. list-table::
   :header-rows: 1

   * - Run
     - Load (1 min)
     - make
     - Next PSN
     - Decoder
   * - 1
     - 6.25
     - exit 0, 66.1 s
     - exit 1, 27.6 s
     - exit 1, 35.3 s
   * - 2
     - 6.35
     - exit 0, 61.5 s
     - exit 1, 27.7 s
     - exit 1, 30.9 s
   * - 3
     - 6.10
     - exit 0, 58.6 s
     - exit 1, 26.1 s
     - exit 1, 29.7 s

The top
-------

The top was laid out again with the released flow and floorplan, the
grade's constraints and the grade's slice views. Sign-off timing passed at
once (setup +12.0 ps, hold +12.2 ps), but ``electrical`` failed:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n

In release 1.0 each reset port drives one buffer that the placement's repair
left (``rebuffer486`` for ``rst_n``). At 833 ps the setup repair of the clock
tree stage took those buffers out, since the reset synchronizers' paths are
bounded by one period, and the ports then met the synchronizers directly. The
grade's clock tree and routing stages (``flow/qpc_top_1200/``) now mark each
input port's lone buffer as not to be touched before repair. The whole run
then passed 24 checks (setup +18.2 ps, hold +12.7 ps, drop 1.60%, 232.0 mW),
with the four bench checks open for the same run of the bench, and failed
``levels``, because the slice's report of that time said FAIL; the pending
rows came after the slice's run. A top's ``levels`` check takes an OPEN
slice run as open.

With the resets case's watchdog fixed and the slice's whole run passing, the
top's whole run with ``--record`` gave ``SIGNOFF PASS``, 29 checks, with
``levels`` on the slice's passing run. Its own bench passed all 12 runs,
gate-level simulation 24 items, coverage 99.90% of lines and 99.78% of
branches, and mutants 29 of 30 (all) and 19 of 20 (control), with survivors
2 and 100 as in the ECO design's run. Its 15 figures equal the committed rows
of ``runs/signoff.csv``, which did not change.

Flat timing
-----------

``make grade-flat-timing`` reads both sign-off runs' netlists and per-corner
parasitics. Every group passes in both modes at SS and FF: functional setup
+18.6 ps (inside every slice, the same memory read) and hold +9.8 ps, shift
setup +4,521.9 ps and hold +9.8 ps. The slice boundary keeps at least 20.5 ps
of setup and 38.2 ps of hold. The figures of each placement are in the
integration notes, section "The speed grade".

Checks of our own
-----------------

All of these passed on the grade's layouts in the working repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``grade-check-pins`` (and its self-test)
     - 324 pins equal to the released DEF's
   * - ``grade-scan-shift-slice``, ``grade-scan-shift-top``
     - 4 of 4 and 20 of 20 chains shift; the slice's chains hold every scan
       flop, the length check's too
   * - ``grade-fourstate-netlist``
     - slice 1,823 checks, top 3,502 checks, no unknown control output
   * - ``grade-equiv-final-slice``, ``grade-equiv-final-top``
     - 1,032 of 1,032 and 1,265 of 1,265 compare points proved
   * - ``grade-check-targets``, ``grade-check-floorplan-slice``,
       ``grade-check-floorplan-top``, ``grade-check-bumps``
     - 0 failures; slice 53.9%, SLVT 12.2% (slice) and 7.9% (top)

The four-state run of the RTL is that of the ECO design (``eco-fourstate``),
since the grade's RTL is the ECO design's.

The resets case's watchdog
--------------------------

The bench's ``resets`` run, with the random reset and seed 5 that sign-off
gives it, first failed at both grade levels:

.. code-block:: text

   [cycle 70634] a ring read of the top takes 210 clk cycles
   BENCH FAIL: [cycle 400001] watchdog: run still going after 400000 cycles

The run sweeps a core reset over every cycle of a ring read, of the top and
of a slice, so its length in ``clk`` cycles grows with the ratio of ``clk`` to
the unchanged 200 MHz ``ring_clk``. The fault was the case's fixed cycle
budget, not the design. The case now sets its watchdog when the sweep starts,
from the ring read's length L that it already measures, and nothing else in
it changed (stimulus, seeds, checks and messages):

.. code-block:: diff

   @@ -210,6 +210,11 @@ task automatic test_resets();
      ring_access(0, 0, 8'h00, 32'h0, returned, reply);
      longest = int'(cycle) - duration;
      note($sformatf("a ring read of the top takes %0d clk cycles", longest));
   +  // The sweep below has two passes of (longest + 2) / sweep_step + 1 steps, each a ring read cut by a core
   +  // reset, the wait for ready and two ring writes; a step takes about 2.5 ring reads and 300 clk cycles.
   +  // The ring reads set its length, so the watchdog follows the clk to ring_clk ratio: it allows 4 reads
   +  // and 500 cycles a step, about 1.5 times the healthy run, and ends a hung sweep well within twice that.
   +  watchdog_cycles = cycle + 64'(2 * ((longest + 2) / sweep_step + 1)) * 64'(4 * longest + 500);
      for (int delay = 0; delay <= longest + 2; delay += sweep_step) begin
        configure(32'd3, inject_setting);
        reset_during_read(0, 8'h00, 32'd3, delay, duration);

That is the whole of ``git diff f915e60 -- tests/cases/resets.svh``. The
first part of the run keeps its watchdog of 400,000 cycles.

The step length came from a copy of the case that printed the cycle after
each step, run at four periods (not kept):

.. list-table:: The sweep at four clk periods (seed 5)
   :header-rows: 1

   * - clk period
     - Ring read L
     - Sweep starts
     - Run ends
     - Cycles a step
   * - 0.750 ns
     - 233
     - 78,185
     - 496,912
     - 887
   * - 0.833 ns
     - 210
     - 70,634
     - 423,434
     - 828
   * - 0.941 ns
     - 186
     - 62,929
     - 353,152
     - 768
   * - 1.250 ns
     - 140
     - 48,235
     - 234,895
     - 653

A step takes 2.5 L + 300 cycles to within a few cycles, so the watchdog's
4 L + 500 a step gives 1.50 to 1.52 times the healthy run at all four
periods. At the two clocks that sign-off and CI run:

.. list-table:: The new watchdog
   :header-rows: 1

   * - clk period
     - Healthy run
     - Watchdog
     - Margin
   * - 941.176 ps
     - 353,152
     - 533,161
     - 51%
   * - 833.333 ps
     - 423,434
     - 641,474
     - 51%

``make resets-watchdog`` shows that the watchdog stops a hung run. It builds
the bench twice, as it is and with a deliberate fault, a ring clock that
stops 200 us into the run (inside the sweep at both clocks), so that every
ring access waits forever while ``clk`` runs on. The healthy runs pass, and
the watchdog ends each faulted run at 1.51 times the healthy run's length:

.. code-block:: text

   0.941176 ns: ring read 186 cycles, healthy run 353152 cycles; faulted run ended at cycle 533162 (limit 533161, 1.51 of the healthy run): pass
   BENCH FAIL: [cycle 533162] watchdog: run still going after 533161 cycles
   0.833333 ns: ring read 210 cycles, healthy run 423434 cycles; faulted run ended at cycle 641475 (limit 641474, 1.51 of the healthy run): pass
   BENCH FAIL: [cycle 641475] watchdog: run still going after 641474 cycles

Its self-test (``make resets-watchdog-selftest``) gives it the case as it
was at f915e60, and fails as it must, on the healthy run at 833 ps:

.. code-block:: text

   FAIL: healthy run at 0.833333 ns: BENCH FAIL: [cycle 400001] watchdog: run still going after 400000 cycles
   resets-watchdog-selftest: pass, the fixed watchdog was caught

The table below gives every bench run's cycles against its case's watchdog
in run ``release-1.1b``, at release 1.0's ECO levels (941.176 ps) and at the
grade's levels (833.333 ps). For ``resets`` the limit is the one the case
sets at the sweep, computed from the run's note of L. For
``immediates,lengths`` it is the first case's 100,000 (the second sets
200,000). The table was generated by this command, run over the build folder
that the release run left, and is its output as it stands:

.. code-block:: text

   python3 scripts/bench_cycles.py --cases build/eco/src/tests/cases \
     --title "Bench runs: clk cycles used against the case's watchdog" \
     "qpc_slice_eco, 941.176 ps=build/signoff/qpc_slice_eco/bench" \
     "qpc_top_eco, 941.176 ps=build/signoff/qpc_top_eco/bench" \
     "qpc_slice_1200, 833.333 ps=build/signoff/qpc_slice_1200/bench" \
     "qpc_top_1200, 833.333 ps=build/signoff/qpc_top_1200/bench"

.. list-table:: Bench runs: clk cycles used against the case's watchdog
   :header-rows: 1

   * - Run
     - qpc_slice_eco, 941.176 ps: cycles of limit
     - qpc_top_eco, 941.176 ps: cycles of limit
     - qpc_slice_1200, 833.333 ps: cycles of limit
     - qpc_top_1200, 833.333 ps: cycles of limit
   * - ``backpressure``
     - 21,166 of 120,000 (17.6%)
     - 21,166 of 120,000 (17.6%)
     - 22,025 of 120,000 (18.4%)
     - 22,025 of 120,000 (18.4%)
   * - ``ecc``
     - 745,397 of 1,000,000 (74.5%)
     - 745,397 of 1,000,000 (74.5%)
     - 768,835 of 1,000,000 (76.9%)
     - 768,835 of 1,000,000 (76.9%)
   * - ``frames``
     - 13,985 of 120,000 (11.7%)
     - 13,985 of 120,000 (11.7%)
     - 14,849 of 120,000 (12.4%)
     - 14,849 of 120,000 (12.4%)
   * - ``immediates,lengths``
     - 35,508 of 100,000 (35.5%)
     - 35,508 of 100,000 (35.5%)
     - 36,551 of 100,000 (36.6%)
     - 36,551 of 100,000 (36.6%)
   * - ``latency``
     - 12,759 of 60,000 (21.3%)
     - 12,759 of 60,000 (21.3%)
     - 13,620 of 60,000 (22.7%)
     - 13,620 of 60,000 (22.7%)
   * - ``mixed,seed=1``
     - 14,330 of 150,000 (9.6%)
     - 14,330 of 150,000 (9.6%)
     - 15,196 of 150,000 (10.1%)
     - 15,196 of 150,000 (10.1%)
   * - ``mixed,seed=2``
     - 14,213 of 150,000 (9.5%)
     - 14,213 of 150,000 (9.5%)
     - 15,148 of 150,000 (10.1%)
     - 15,148 of 150,000 (10.1%)
   * - ``reorder``
     - 20,535 of 150,000 (13.7%)
     - 20,535 of 150,000 (13.7%)
     - 21,545 of 150,000 (14.4%)
     - 21,545 of 150,000 (14.4%)
   * - ``resets,verilator+rand+reset+2,verilator+seed+5``
     - 353,152 of 533,161 (66.2%)
     - 353,152 of 533,161 (66.2%)
     - 423,434 of 641,474 (66.0%)
     - 423,434 of 641,474 (66.0%)
   * - ``smoke``
     - 24,484 of 80,000 (30.6%)
     - 24,484 of 80,000 (30.6%)
     - 27,576 of 80,000 (34.5%)
     - 27,576 of 80,000 (34.5%)
   * - ``table``
     - 547,658 of 800,000 (68.5%)
     - 547,658 of 800,000 (68.5%)
     - 548,524 of 800,000 (68.6%)
     - 548,524 of 800,000 (68.6%)
   * - ``workload``
     - 14,054 of 100,000 (14.1%)
     - 14,054 of 100,000 (14.1%)
     - 14,915 of 100,000 (14.9%)
     - 14,915 of 100,000 (14.9%)

No case comes within 15% of its limit at either clock, so none is listed as
a weakness. The closest is ``ecc`` at 76.9% of its 1,000,000 cycles at
833.333 ps (74.5% at 941.176 ps), then ``table`` at 68.6% (68.5% at
941.176 ps). The slice and the top of each design used the same cycles in
every run.

Slack correlation of the slice
------------------------------

Repair on the global routes aims at the flow's estimate, so the next job's
repair targets depend on how far that estimate lies from sign-off. We timed
the worst 20 setup endpoints of the grade's slice (func mode, SS) in three
states, on the released grade layout (attempt 2; the layout of attempt 1,
whose estimate of -6.3 ps sign-off read as +19.9 ps, is not kept):

1. at global route, at the end of the route stage's repair, by sourcing the
   grade's route stage from ``cts.odb`` with ``detailed_route`` replaced by a
   report. It ended exactly as the stage's log (``wns max 0.0``, ``worst
   slack min 10.7``), and the netlist it hands on is byte-identical to
   ``final.v``. The worst setup slack there is +11.1 ps, which ``report_wns``
   shows as 0.0 because it clips at zero;
2. after detailed routing, on ``final.odb`` with the flow's own extraction
   (``final.spef``);
3. at sign-off, from the slack of every endpoint that the slice's sign-off
   run writes beside its setup report (its worst five agree with the report).

``scripts/correlation/run.sh`` runs every session (38 s at 4 threads) and
prints the tables. Then we swapped one input at a time between states 1 and
3 and timed the same endpoints again.

.. list-table:: Setup slack (ps) of the slice's worst 20 endpoints at SS
   :header-rows: 1

   * - Endpoint
     - Global route
     - After route
     - Sign-off
   * - ``way_hit[1]``
     - 12.32
     - 15.35
     - 18.77
   * - ``way_hit[0]``
     - 12.06
     - 16.92
     - 18.92
   * - ``way_hit[3]``
     - 11.13
     - 15.78
     - 19.08
   * - ``way_hit[2]``
     - 13.15
     - 18.07
     - 22.07
   * - ``write_ctx[2][119]``
     - 23.09
     - 24.87
     - 28.87
   * - ``write_ctx[1][119]``
     - 22.57
     - 26.05
     - 30.22
   * - ``write_ctx[0][119]``
     - 22.30
     - 26.40
     - 30.43
   * - ``write_ctx[3][119]``
     - 25.80
     - 26.39
     - 30.47
   * - ``write_ctx[2][64]``
     - 13.36
     - 25.46
     - 32.06
   * - ``write_ctx[3][64]``
     - 14.01
     - 26.36
     - 33.17
   * - ``write_ctx[1][64]``
     - 17.31
     - 27.26
     - 33.74
   * - ``write_ctx[2][99]``
     - 23.36
     - 26.85
     - 34.29
   * - ``write_ctx[0][64]``
     - 17.35
     - 28.56
     - 34.76
   * - ``write_ctx[1][49]``
     - 22.61
     - 28.88
     - 34.76
   * - ``write_ctx[0][49]``
     - 22.83
     - 29.03
     - 34.82
   * - ``write_ctx[3][90]``
     - 26.63
     - 30.06
     - 34.91
   * - ``write_ctx[3][99]``
     - 26.77
     - 29.36
     - 35.07
   * - ``write_ctx[0][60]``
     - 16.88
     - 29.83
     - 35.08
   * - ``write_ctx[2][61]``
     - 16.10
     - 30.66
     - 36.13
   * - ``write_ctx[3][49]``
     - 24.44
     - 30.56
     - 36.14
   * - Mean of the 20
     - 19.20
     - 25.64
     - 30.69

.. list-table:: Where the gap from global route to sign-off comes from (ps)
   :header-rows: 1

   * - Swap
     - Worst endpoint
     - Mean of the 20
   * - Clock nets, global-route estimate to the flow's extraction
     - -1.82
     - +0.77
   * - Other nets, estimate to the flow's extraction
     - +4.85
     - +5.67
   * - Clock nets, the flow's extraction to sign-off's
     - -0.12
     - -0.51
   * - Other nets, the flow's extraction to sign-off's
     - +3.38
     - +5.48
   * - Sign-off's Liberty files, derates and analysis settings
     - 0.00
     - 0.00
   * - The layout tool's joint-input delay model off
     - +0.03
     - +0.05
   * - Rest, between the two timers
     - +0.13
     - +0.03
   * - Global route to sign-off
     - +6.45
     - +11.48

The gap is parasitics. The global-route estimate is the most capacitive
reading (47.8 pF in all, against 46.0 pF from the flow's extraction and
43.0 pF from sign-off's), so the flow's estimate is pessimistic and never
optimistic here. Sign-off's extraction gives 6.4% less capacitance than the
flow's, with more of each net in coupling (the timers ground it in every
state). Extracting ``final.odb`` again, once as the finish stage does and
once with sign-off's cut resistances, gave a SPEF byte-identical to
``final.spef``, so the difference is between the two extractors and not
their rules or via values. The derates are the constraints' own in every
state (0.95 and 1.05, memories 0.90 and 1.10), and the Liberty files that
sign-off adds differ from the flow's only off these paths.

Clock latency nearly cancels. The estimate puts the clock 11 to 13 ps later
at both the launching and the capturing register, and the clock nets move
the mean of the 20 by +0.26 ps (-1.94 ps at the worst endpoint, a tag
memory's read into ``way_hit[1]`` behind the lookup clock gate). For the
next job, repair on the global routes can aim at about 6 ps less than the
slack that sign-off must show on the slice's worst paths, and about 11 ps
less on the rest of the worst 20. Hold, the FF corner, the shift mode and
the top were not correlated.

Not run
-------

No attempt was made at the classes that the reading named beyond synthesis
and the utilization cap, since none failed after them: no placement of the
loop's cells between the macros, no useful skew and no RTL change. The slack
correlation covers setup at SS on the slice only. ``make resets-watchdog``
and its self-test run outside CI and outside ``make signoff``; the step
lengths at 0.75 and 1.25 ns came from a scratch copy of the case that is not
kept.

The release runs
----------------

Release 1.1 adds the speed grade and leaves release 1.0 as released. Its
sources, layouts and records are unchanged, and ``make signoff`` rebuilds and
signs it again. The grade has its own flow (``flow/grade.mk``, where ``make
grade-TARGET`` runs a released rule for the grade, such as ``make
grade-gds-top``), stage scripts (``flow/qpc_slice_1200/``,
``flow/qpc_top_1200/``), constraints (``constraints/*_1200.func.sdc``),
sign-off configurations (``signoff/*_1200*.toml``) and hand-off set (``make
handoff HANDOFF=grade``, listed in ``handoff/grade.manifest``). The pictures
``doc/img/qpc_slice_1200.png`` and ``doc/img/qpc_top_1200.png`` are drawn from
the grade's final DEFs by ``make grade-picture-final-slice`` and ``make
grade-picture-final-top``.

The first ``make signoff``, of bbc9506 in a clean clone (run ``release-1.1``,
155 minutes), ended both grade levels ``SIGNOFF OPEN`` on the case's fixed
watchdog (slice 26 checks passed, top 25), with the figures above.

Release 1.1 is commit d32254b. The second ``make signoff`` ran once from it in
a clean clone, with ``build/`` empty, the locked limits beside it and nothing
pulled in (run ``release-1.1b``). It took 180 minutes (10,798 s), with the
three levels of each kind side by side, and exited 0. Its summary:

.. code-block:: text

   commit d32254b
   layouts: pass in 408 s
   check-bumps: pass in 2 s
   check-bumps-selftest: pass in 1 s
   check-floorplan-slice: pass in 2 s
   check-floorplan-top: pass in 3 s
   check-floorplan-selftest: pass in 3 s
   check-targets: pass in 27 s
   check-targets-selftest: pass in 49 s
   check-eco-abstract: pass in 1 s
   scan-shift-slice: pass in 35 s
   scan-shift-slice-selftest: pass in 33 s
   scan-shift-top: pass in 169 s
   scan-shift-top-selftest: pass in 174 s
   scan-shift-slice-eco: pass in 33 s
   scan-shift-top-eco: pass in 148 s
   fourstate: pass in 1 s
   fourstate-selftest: pass in 2 s
   fourstate-netlist: pass in 13 s
   fourstate-netlist-selftest: pass in 11 s
   fourstate-netlist-eco: pass in 13 s
   eco-unit: pass in 5 s
   eco-fourstate: pass in 1 s
   equiv-final-slice: pass in 13 s
   equiv-final-top: pass in 11 s
   equiv-final-selftest: pass in 82 s
   equiv-final-slice-eco: pass in 12 s
   grade-check-pins: pass in 3 s
   grade-check-pins-selftest: pass in 1 s
   grade-check-bumps: pass in 3 s
   grade-check-targets: pass in 24 s
   grade-check-floorplan-slice: pass in 2 s
   grade-check-floorplan-top: pass in 3 s
   grade-scan-shift-slice: pass in 30 s
   grade-scan-shift-top: pass in 195 s
   grade-fourstate-netlist: pass in 15 s
   grade-equiv-final-slice: pass in 13 s
   grade-equiv-final-top: pass in 11 s
   signoff-slices: pass in 3462 s
   signoff-tops: pass in 5690 s
   flat-timing: pass in 22 s
   flat-timing-eco: pass in 24 s
   grade-flat-timing: pass in 22 s
   handoff-check-frozen: pass in 7 s
   handoff-check-eco: pass in 7 s
   handoff-check-grade: pass in 8 s
   handoff-check-selftest: pass in 3 s
   SIGNOFF PASS qpc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every step passed, and the release bars passed at all six levels with
``lock`` and ``record`` judged: ``qpc_slice`` 29 checks, and
``qpc_slice-eco``, ``qpc_slice_1200``, ``qpc_top``, ``qpc_top-eco`` and
``qpc_top_1200`` 30 each. The ``resets`` case ran with its new watchdog at
all six. Every main figure of the six runs equals the working repository's,
in the table below and in ``runs/signoff.csv``. Flat timing of the three
designs is clean in both modes: functional setup at SS and hold at FF of
+28.0 and +11.4 ps (frozen), +20.9 and +11.1 ps (ECO) and +18.6 and +9.8 ps
(speed grade), and shift setup of at least +4,495.0 ps (+4,521.9 ps for the
grade). The hand-off sets of the three designs match the committed manifests
file for file (36 files each), and those manifests now come from this run.
The run took 25 minutes longer than the first, because the grade top's
recording run in the working repository shared the machine for its first 90
minutes. The commits after d32254b change documents, records, the manifests'
headers and the table option of ``scripts/bench_cycles.py``, which ``make
signoff`` does not run.

.. list-table:: Release 1.1 beside release 1.0 (working-repository runs that wrote runs/signoff.csv)
   :header-rows: 1

   * - Figure
     - Release 1.0, 941.176 ps
     - Release 1.1, 833.333 ps
   * - Slice setup at SS, hold at FF
     - +26.1 ps, +11.2 ps
     - +18.8 ps, +9.8 ps
   * - Top setup at SS, hold at FF (slices as views)
     - +84.4 ps, +12.9 ps
     - +18.2 ps, +12.7 ps
   * - Flat, functional mode, setup at SS, hold at FF
     - +20.9 ps, +11.1 ps
     - +18.6 ps, +9.8 ps
   * - Flat, shift mode
     - +4,495.0 ps, +11.1 ps
     - +4,521.9 ps, +9.8 ps
   * - Slice utilization as routed (target 54%)
     - 53.9%
     - 53.9%
   * - SLVT share, slice and top (at most 35%)
     - 3.0% and 1.1%
     - 12.2% and 7.9%
   * - Hold buffers, slice and top (tree and route stages)
     - 2,622 and 4,783
     - 2,645 and 4,414
   * - Power, slice and top (TT, workload run)
     - 47.4 mW and 216.8 mW
     - 50.6 mW and 232.0 mW
   * - Hot queue pair, event latency
     - 236.16 Mpps, 16 cycles
     - 266.73 Mpps, 16 cycles
