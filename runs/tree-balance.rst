The top's clock tree: gated and free branches
=============================================

Release 1.3's speed grade top took 4,942 hold buffers at its clock tree and
routing stages, against the 2,297 that release 1.2 reached and that the
README states for it. This record covers the cause, the trials, the mend in
the tops' clock tree stage, the check that now holds the grade to its
figures, and the layouts and sign-off runs that followed.

What release 1.3's layouts showed
---------------------------------

``scripts/gate_balance.tcl`` (``make gate-balance``, ``make
grade-gate-balance``) times the clock tree stage's database and gives, for
each of the top's 31 clock gates, the mean clock arrival of the registers
below it and of the registers that start the paths into their data pins.
On release 1.3's databases (run ``gate-balance-13``), the latest gate's
registers at FF landed:

* speed grade top: 53.3 ps after their feeding registers
  (``u_event_merge``'s entry registers of slice 3, entry 1); the sixteen
  entry gates lay between 37 and 53 ps;
* frozen top: 19.1 ps (``u_cpl_intake``'s input gate, fed from one
  register and the ports); the entry gates 12 to 14 ps.

The tree stage's log of the grade top named the kind of tree: with the skew
bound of 20 ps, the builder kept 106 ps back for a tree with intentional
skew, more than the bound, and made such a tree anyway, with 116.3 ps of
skew (47 ps kept back and 42.7 ps of skew at the frozen top). The gated
branches then came late against the free ones, and hold repair padded every
path between them: 1,951 buffers on the entry registers' functional inputs
and 512 before the dispatcher's ``op_data_q`` registers.

The late gated branches, two thirds of the grade top's registers, also
set the mean clock arrival from which the port budgets count: 430.4 ps at
SS. The port register step then found 230 of the 256 ``u_ingress.a_data``
registers, 30 of ``a_keep`` and all 128 of ``u_event_fifo.evt_tdata`` more
than 30 ps early and delayed them (48 leaf buffers), which raised the hold
that the packet inputs need.

Trials
------

The trials below ran the grade top's and the frozen top's clock tree and
routing stages from their release 1.3 placements in a scratch copy of the
flow at four layout threads (a run there repeated the release 1.3 counts
exactly). Their scripts are not kept; each figure is the hold buffers at the
tree stage and in all (tree and route).

.. list-table:: Trials on the release 1.3 placements (run ``tree-trials``)
   :header-rows: 1

   * - Trial
     - Grade top
     - Frozen top
   * - As released (bound 20 ps)
     - 2,531, 4,942
     - 2,478, 3,666
   * - Tree built without looking at the data paths
     - 2,444, 5,426
     -
   * - Gated trees first, then the trunk to them
     - 2,260, 5,841
     -
   * - Each gate's clock input moved up to the tree net nearest the free
       registers' mean
     - 2,344, 5,972 (1,353 on the memories' write data)
     -
   * - Each gate moved up where the hold to add over its ends fell
     - 2,227, 4,066
     - 2,904, 4,666
   * - The registers that feed only gated ones delayed by a leaf buffer
     - 1,669, 3,977
     - 2,483, 4,369
   * - Both of the last two
     - 1,548, 3,317
     -
   * - Each gate's own root buffer removed
     - 4,534, 6,352
     - 3,537, 6,760
   * - Intentional skew off, skew not bounded
     - 1,483, 3,741
     - 1,896, 2,562
   * - Bound 40 ps
     - 2,531, 4,942
     -
   * - Bound 50 ps
     - 1,398, 3,583
     -
   * - Bound 60 ps
     - 1,127, 2,126
     - 2,338, 3,410
   * - Bound 80 ps
     - 2,439, 4,722
     -
   * - Bound 160 ps
     - 1,160, 2,934
     -

Moving gates up the tree ran long wires onto trunk nets, whose load and
routing the tree stage's estimate did not foresee: the route stage undid
much of the gain, and at the frozen top the packet inputs' hold grew by 817
buffers. Delaying the feeding registers moved hold misses onto the paths
from the slices into ``u_event_merge.in_data``, and delayed again at the
route stage it left setup misses that repair could not mend. The tree built
without looking at the data paths still landed the entry registers about
45 ps late at FF, and the builder's options that forbid intentional skew
alone left the tree as it was (116.3 ps of skew); the tools notes name
them.

The bound decides. At 40, 50 and 80 ps the grade top's builder still made a
tree with intentional skew. With intentional skew off and no bound, and at
60 ps, it made plain trees at both tops; at 60 ps its log says that a trial
found nothing to gain by intentional skew. Both plain trees land the entry
registers within 20 ps of the ``in_data`` registers at FF, yet their hold
buffers differ widely (3,741
and 2,126 at the grade top, 2,562 and 3,410 at the frozen top), mostly on
the packet and completion inputs and on the memories' write data, which
turn on which register the port budgets count from and on the route stage's
repair. The tops take 60 ps, the bound at which both trees were plain and
the grade top met its figure; that choice rests on these two results, and
a change elsewhere in the tops can move the count by several hundred.

The mend
--------

``flow/qpc_top/settings.tcl`` sets the tops' skew bound to 60 ps; nothing
else in the flow changed. Both tops' layouts change with it, and the ECO
top, which is the frozen top's layout with the ECO slice, with them. The
slices are unchanged.

``make layouts`` in the working build (run ``layouts-14``, 431 s) laid the
three tops out again. ``scripts/gate_balance.tcl`` on their tree stages
(run ``gate-balance-14``) puts the latest gate's registers at FF 19.7 ps
after their feeding registers in the grade top and 18.5 ps in the frozen
top.

.. list-table:: Hold buffers, tree + route stage
   :header-rows: 1

   * - Top
     - Release 1.2
     - Release 1.3
     - Now (``layouts-14``)
   * - Frozen and ECO
     - 2,798 + 1,985
     - 2,478 + 1,188
     - 2,338 + 1,072
   * - Speed grade
     - 2,297 in all
     - 2,531 + 2,411
     - 1,127 + 999

The speed grade top's by class (``make grade-hold``, runs ``grade-hold-13``
on release 1.3's build and ``grade-hold-14`` on this one):

.. list-table:: Speed grade top's hold buffers by class, tree + route stage
   :header-rows: 1

   * - Class, group
     - Release 1.3
     - Now
   * - Functional register to register
     - 1,677 + 1,308 on 1,850 endpoints
     - 169 + 146 on 295 endpoints
   * - Packet stream inputs
     - 301 + 597
     - 292 + 278
   * - Completion inputs
     - 233 + 279
     - 134 + 91
   * - Event stream inputs
     - 1 + 63
     - 0
   * - Register ring inputs
     - 6 + 10
     - 6 + 14
   * - Scan shift paths (flop to flop, from ``scan_in``)
     - 269 + 152
     - 203 + 62
   * - Memory inputs (write data, address, chip enable)
     - 23 + 1
     - 285 + 183
   * - Event stream outputs
     - 18 + 0
     - 38 + 225
   * - Rest
     - 3 + 1
     - 0
   * - All
     - 2,531 + 2,411 = 4,942
     - 1,127 + 999 = 2,126

The entry registers' inputs no longer take the bulk. The memories' write
data and the event stream outputs now take 694 between them; the
``evt_tdata`` registers that drive those outputs are no longer delayed by the
port register step. These two classes were not traced further.

The grade top needs no port register buffers now (48 in release 1.3). Its
ECO stage on the outputs still runs: before it, the worst output reads
-17.8 ps against the budgets that the stage raises by 25 ps, so +7.2 ps at
the plain budgets, under the 10 ps by which flat timing read such paths
worse in release 1.2; after it, -11.5 ps against the raised budgets.

The check
---------

``make grade-check-hold-buffers`` counts the hold buffers (instances named
``hold<N>``) in the grade's final DEFs and fails above 1,530 at the slice or
2,297 at the top; ``make signoff`` runs it with its self-test. On release
1.3's build (run ``hold-check-13``)::

    pass qpc_slice_1200: 1530 hold buffers, within the bound of 1530 (.../grade/qpc_slice/final.def)
    FAIL qpc_top_1200: 4942 hold buffers, 2645 over the bound of 2297 (.../grade/qpc_top/final.def)

On this build it passes with 1,530 and 2,126. The self-test adds one buffer
over the top's bound to a copy of its DEF and cuts another copy short, and
sees both fail.

Sign-off
--------

The tops' rows in ``runs/signoff.csv`` were recorded again on these layouts
by runs of the placement, macros, grid, routing, power, ir and timing groups
with ``--record``, with the slices' whole release-bar runs in
``build/signoff`` so that each slice copy counts with its own power (runs
``record-top-14``, ``record-top-eco-14`` and ``record-grade-top-14``, 14
checks passed each, 28 to 32 minutes at five threads side by side).

.. list-table:: The tops on release 1.3's layouts and on these
   :header-rows: 1

   * - Figure
     - Frozen and ECO top, 1.3
     - Now
     - Speed grade top, 1.3
     - Now
   * - Setup at SS, hold at FF (sign-off)
     - +85.7, +3.5 ps
     - +61.0, +9.7 ps
     - +8.2, +9.3 ps
     - +38.9, +6.1 ps
   * - Power (workload, TT, slices included)
     - 216.72 mW
     - 216.66 mW
     - 231.93 mW
     - 231.66 mW
   * - Static drop, VDD and VSS
     - 1.23%, 1.50%
     - 1.23%, 1.50%
     - 1.31%, 1.60%
     - 1.31%, 1.60%
   * - Cell area
     - 4,438.9 um2
     - 4,421.7 um2
     - 4,481.1 um2
     - 4,278.8 um2
   * - Port register skew at SS
     -
     - 33.9 ps
     - 31.9 ps
     - 24.5 ps

The worst paths: at the frozen top, setup from ``u_ingress.c_read`` to
``head_q[53]`` and hold on ``ring_in_data[4]``; at the grade top, setup from
``evt_tready`` to ``u_event_fifo.buf_count[1]`` and hold on
``cpl_data[51]``, both input ports against their budgets.

The release run
---------------

``make signoff`` ran in a clean clone with ``build/`` empty and the lock
beside it (run ``release-1.4``), started at 03:24 UTC from commit 0b98c92.
Before its first sign-off step, while its own checks ran, the clone was moved
forward to d31febd (03:56 UTC) and then to e138b74 (04:02 UTC), which bring
the tops' recorded rows in ``runs/signoff.csv`` and the hand-off manifests;
the commits between 0b98c92 and e138b74 change no file that the layouts or
the checks build from. Every step passed, in 14239 s (237 minutes):
the layouts, all 38 own checks with the new ``grade-check-hold-buffers``
(2,126 within 2,297) and its self-test, ``SIGNOFF PASS`` with the release
bars at all six levels, flat timing of the three designs and the hand-off
checks.

The summary's last lines::

    signoff-slices: pass in 3832 s
    signoff-tops: pass in 7716 s
    flat-timing: pass in 32 s
    flat-timing-eco: pass in 29 s
    grade-flat-timing: pass in 28 s
    handoff-check-frozen: pass in 14 s
    handoff-check-eco: pass in 15 s
    handoff-check-grade: pass in 15 s
    handoff-check-selftest: pass in 9 s
    SIGNOFF PASS qpc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpc_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpc_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS qpc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' setup and hold slack, power, drop, cell area and wire length in
its sign-off reports equal those of the record runs, and its twelve flat
timing summaries equal those of ``flat-14``.

Its top DEFs, netlists and GDS equal those of ``layouts-14`` byte for byte.
