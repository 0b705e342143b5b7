Slice sign-off
==============

The routed slice passed the whole sign-off run, with the bench, gate-level
simulation, coverage and mutants included, after the grid change that the
first run asked for (see the record of the static drop). The run took 25
minutes on 8 cores, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: qpc_slice (block, asap7)
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 948 s
           note: not a full proof: 41 of 11838 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1242 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1468 s
   SIGNOFF PASS qpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode
     - +34.8 ps
     - +221.8 ps
     - +315.0 ps
   * - Hold slack, functional mode
     - +21.2 ps
     - +14.7 ps
     - +10.0 ps
   * - Mean clock arrival at the registers of ``clk``
     - 177.6 ps
     - 127.5 ps
     - 100.2 ps
   * - Worst port register from that mean
     - 5.7 ps
     - 3.9 ps
     - 5.7 ps

The worst setup path at SS runs through the carry of a 32-bit event counter
(``u_regs.untracked``), and the worst hold end at every corner is a shift
path into a queue entry's scan input. Clock-pin slew is at most 21.6 ps at TT
against the 60 ps limit, and the static drop is 0.18% on VDD and 0.17% on VSS
against the slice's 0.5%. Power on the bench's workload is 47.4 mW.

Not everything was judged. Timing and power of paths through the memories
rest on their typical-only views with 10% derates. The DRC deck ran on a fifth
of the die's windows. The ``rtl`` check left 41 memory write-data points to
random cycles rather than proof. The first whole run failed only ``record``,
because no row for the slice stood in ``runs/signoff.csv`` yet; this run wrote
them.
