Release 1.3: core reset at the top's ports
==========================================

Releases 1.0 to 1.2 let ``pkt_tready``, ``cpl_ready`` and ``evt_tvalid`` stay
high for three ``clk`` edges after ``rst_n`` fell. Up to three beats and two
completions were taken, and up to three records handed out, with ``rst_n``
low, and then lost to the reset, so the sources counted them as delivered.
This record covers the repair, the tests that show it, the layouts that it
took and the release runs. The grade's hand-off set, which carried the
released slice's shift constraints, is mended in the same release.

Cause and repair
----------------

The core synchronizer asserts at once, but the top logic takes its reset
after two more register stages, and the three handshake flops had a
synchronous reset on that staged signal. The assertion reached them two
edges late and took effect one edge after that. The slices take the first
stage, so they entered reset one cycle before the top logic, which the
documents had described as leaving reset together.

Each of the three flops now also clears asynchronously from the core
synchronizer's output (``arst_n`` of the ingress, the completion intake and
the event FIFO). The staged reset still holds them low until the rest of the
top leaves reset, so nothing changes at the release. They are the only flops
besides the synchronizers' with an asynchronous clear, so they stay plain
flops off the scan chains, and the top's three ``clk`` chains are one flop
shorter each (2,053, 2,051 and 2,052).

Tests
-----

* The new unit bench ``tb_top_reset`` runs the whole top with beats,
  completions and waiting records offered in every cycle, drops ``rst_n``
  between two edges and fails on any transfer at an edge with ``rst_n`` low.
  On the RTL before the repair it fails for seeds 1 and 2::

     transfers at clk edges with rst_n low: 3 beats, 2 completions, 3 records
     FATAL: tests/unit/top/tb_top_reset.sv:274: FAIL tb_top_reset: 8 errors, 8 transfers with rst_n low

  and after it both seeds pass with no transfer (``make unit``, 30 of 30).
* The testbench's reset check holds the three signals low from the first
  edge of every core reset after power-up, as the locked bench now does. With
  the repair, the bench group passed at all six levels (sign-off runs with
  ``--only bench``).

Layouts
-------

Every level was laid out again from its sources. The slices' layouts are
unchanged, since their RTL is. The frozen top is new, and the ECO top is the
frozen top's layout with the ECO slice, as before.

The speed grade's top then failed the sign-off clock check: 142 of its 952
registers on port paths were clocked more than 5% of the period (41.7 ps)
before the mean at SS, the worst 63.7 ps early. Most were the ``evt_tdata``
output registers on one branch of the tree, and the worst was the tail of
top chain 17, which drives ``scan_out[17]``. Release 1.2's tree had met the
check on the same floorplan, so the difference comes from the new placement,
not from a rule. The top's tree stage now times every port register after
the tree and puts a buffer of the leaf driver's size in front of those more
than 30 ps early, in up to three rounds, before timing repair.

At the grade top this step added 48 buffers (36, 11 and 1 a round), and the
sign-off clock check then passed with the worst port register 31.9 ps from
the mean at SS. The frozen top has no port register beyond the window
(worst -22.5 ps at the tree stage), so its layout came out byte for byte as
it did without the step.

.. list-table:: The tops, release 1.2 and 1.3 (record runs and flat timing of release 1.3 in the working repository, the same in release-1.3b)
   :header-rows: 1

   * - Figure
     - Frozen and ECO top, 1.2
     - 1.3
     - Grade top, 1.2
     - 1.3
   * - Setup at SS, hold at FF (sign-off)
     - +84.4, +12.9 ps
     - +85.7, +3.5 ps
     - +39.9, +4.7 ps
     - +8.2, +9.3 ps
   * - Flat timing, setup at SS, hold at FF
     - +28.0, +11.4 ps
     - +28.0, +7.8 ps
     - +21.6, +5.8 ps
     - +20.4, +9.3 ps
   * - Worst port register against the mean, SS
     -
     - -22.5 ps (tree stage)
     -
     - +31.9 ps
   * - Cells after synthesis
     - 19,000
     - 19,415
     - 18,991
     - 18,993
   * - Cell area
     - 4,524.6 um2
     - 4,438.9 um2
     - 4,280.7 um2
     - 4,481.1 um2
   * - Hold buffers, tree + route stage
     - 2,798 + 1,985
     - 2,478 + 1,188
     - 2,297 in all
     - 2,531 + 2,411

The worst hold paths are input ports against the 0 ps minimum:
``cpl_data[70]`` into ``u_cpl_intake.in_data[70]`` at FF (+3.5 ps) in the
frozen top, where the layout tool's own repair aimed at 15 ps, and the grade
top's worst setup, +8.2 ps at SS, is ``cpl_data[19]`` through the delay cells
of its own hold repair.

Where the grade top's hold buffers went
---------------------------------------

The grade top took 4,942 hold buffers, twice release 1.2's 2,297. Following
each buffer chain to the register that it ends at (a script over the final
netlist) puts 2,218 of them before ``u_event_merge``'s entry registers, 1,951
on their functional inputs, and 512 before the dispatcher's ``op_data_q``
registers. In the frozen top those figures are 473 and 65. The entry
registers sit behind their clock gates, and the tree clocks that gated
branch 83 ps after the ungated ``in_data`` registers that feed them at FF
(``in_data[443]`` at 201 ps, ``entry_q[65]`` at 284 ps, timed on the tree
stage's database), against 42 ps in the frozen top. A trial layout with a 36 ps window and the smallest clock buffer
(19 port register buffers in place of 48, at four layout threads) still took
4,798, so the port register step is not the cause. This release does not
repair the tree's balance between gated and free branches.

Other mends found on the way
----------------------------

Two of the project's own checks had to follow the repair, both found by a
first release run that was stopped:

* The ECO design's copy of the sources runs every unit bench, and the new
  bench's file list lacked the length check that the patched slice
  instantiates. The late change patch now adds it, as it does for the
  slice's benches (``make eco-unit``, 32 of 32).
* The four-state self-test deleted the one reset assignment of
  ``evt_tvalid``, which now has two, each the only statement of its branch.
  It now turns every reset assignment of the output into a hold, and the
  bench still fails naming ``evt_tvalid`` (10 reports).

The release runs
----------------

``make signoff`` first ran from a clean clone of commit 8dffbd1 with
``build/`` empty (run ``release-1.3``), started at 17:31 UTC. The layouts and
all 36 checks of our own passed, and the three slices then passed the
sign-off command with the release bars (``signoff-slices: pass in 3992 s``).
The three tops' runs started at 19:16 UTC. At 20:44 UTC each had passed 28
checks and failed none, with mutants, drc and the project checks that follow
them still running, and the run was then ended with the session, before its
flat timing and hand-off checks.

It ran again from a clean clone of commit d64cd03, which differs from
8dffbd1 in documents and pictures only, with the lock beside it and
``build/`` empty (run ``release-1.3b``), started at 21:03 UTC. Every step
passed, in 14,792 s (247 minutes), while the machine also ran the three tops'
power runs (``power-13``) for 14 minutes during the checks of our own. From
its ``build/signoff/summary.txt``:

.. code-block:: text

   commit d64cd03
   layouts: pass in 607 s
   (36 checks of our own, each pass)
   signoff-slices: pass in 3907 s
   signoff-tops: pass in 8693 s
   flat-timing: pass in 34 s
   flat-timing-eco: pass in 32 s
   grade-flat-timing: pass in 33 s
   handoff-check-frozen: pass in 16 s
   handoff-check-eco: pass in 16 s
   handoff-check-grade: pass in 16 s
   handoff-check-selftest: pass in 11 s
   SIGNOFF PASS qpc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its top DEFs, the ECO slice's GDS and the twelve flat timing summaries equal
those of the working repository's record runs byte for byte, and its
figures are theirs. From the tops' reports:

.. code-block:: text

   qpc_top       setup 0.085679 ns  hold 0.003484 ns  power 216.72 mW
     drop/VDD 1.2279 % (at most 2), 8.59 mV at u_slice1 (285.756, 250.107)
     drop/VSS 1.4954 % (at most 2), 10.5 mV at u_slice3 (313.74, 61.587)
     mutants all 96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   qpc_top-eco   setup 0.08565 ns   hold 0.003484 ns  power 216.72 mW
     drop/VDD 1.2279 %, drop/VSS 1.4954 %; mutants 29 of 30, control 19 of 20
   qpc_top_1200  setup 0.008212 ns  hold 0.009318 ns  power 231.93 mW
     drop/VDD 1.3116 % (at most 2), 9.18 mV at u_slice1 (285.756, 250.107)
     drop/VSS 1.5961 % (at most 2), 11.2 mV at u_slice3 (313.74, 61.587)
     mutants all 96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20 caught

The hand-off manifests were then taken from this run's build folder; their
files and hashes did not change, only their headers, which now name its
``make signoff`` and its passing sign-off runs.

The pictures ``doc/img/qpc_top.png`` and ``doc/img/qpc_top_1200.png`` are
release 1.3's tops, drawn by ``make picture-final-top`` and ``make
grade-picture-final-top`` in the build folder of ``release-1.3``, whose top
DEFs equal those of ``release-1.3b`` byte for byte.
