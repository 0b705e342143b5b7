Closure of the frozen design under the release bars
===================================================

The frozen design (RTL of commit 2adbca3, layouts unchanged since commit
dbda9e2) was signed off again once the slice's outline joined the locked
limits as a goal on ``die_area_um2`` (22,000 to 22,350 um2, the
specification's 182.52 x 121.50 um within about 1%). This record covers the
release runs of both levels and the questions that the freeze run left open.

Release runs
------------

``signoff run --release`` ran on the frozen layouts at both levels, the slice
first, each with 8 cores and its own output folder. Both passed with nothing
open, so no class of fault had to be fixed and ``signoff/pending`` stays
empty. The goal held at 22,176 um2.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s   (the slice's release run says PASS)
   SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars changed no figure: the slice kept +31.8 ps of setup at SS
and +11.4 ps of hold at FF, the top +84.4 ps and +12.9 ps. Mutants stood at
28 of 30 and 17 of 20 in the slice and 29 of 30 and 19 of 20 at the top, over
the bars of 85% and 70%. The survivors that the runs name are these:

.. code-block:: text

   survivor 12 (all): rtl/slice/qpc_slice.sv:499: u_queue.rst_n stuck at 1 in 'write_ctx[w] <= '0'
   survivor 25 (all): rtl/slice/qpc_slice.sv:128: evt_credits[0] inverted in 'evt_credits != '0'
   survivor 90 (control): rtl/slice/qpc_slice.sv:572: '!rst_n' stuck at 0 in '!rst_n || update_valid'
   survivor 96 (control): rtl/common/qpc_ring_node.sv:132: u_ring_node.ring_req stuck at 0 in
       'if (in_count == 3'd1 && ring_in_data[7]) begin'
   survivor 106 (control): rtl/slice/qpc_slice.sv:572: '!rst_n' inverted
   survivor 2 (all, top): rtl/top/qpc_top_regs.sv:92: bit 21 of 'reg_rdata = count[i]' stuck at 0

We read each against the RTL. Survivor 25 makes a slice take one event
credit as none, so it never uses its fourth credit. It never issues without a
credit, but it holds back one completion less behind a full event FIFO. The
backpressure run now holds ``evt_tready`` low until the FIFO is full and
counts the completions that the input still takes for one slice and for the
other three: each slice takes four for its event credits and eight for its
descriptor queue, so three slices must take 24 more than one. The run failed
with the mutant in one slice and in all four, passes on the frozen and the
ECO RTL, and the slice's mutants check then caught 29 of 30 (``signoff run
--only lock,design,bench,mutants``, with the same draw).

Survivor 96 forces the ring node's request low on a branch taken at the
second byte of a frame that the node took, one cycle after the node was free,
when the request is always low already. A k-induction proof showed the
request low there, a cover reached the branch, and a false variant of the
property failed. No test can catch it. That first proof was not kept; the
proof in ``formal/`` (``make formal-survivors``, run record "Formal proofs of
mutant survivors 96 and 100") replaces it, binding its check into
``qpc_ring_node`` as ``rtl/`` has it, with the core's acknowledge left free. Survivor 12
removes the reset of the memories' write data register, which reaches a
memory only under ``write_way``, itself reset, and we found no port that can
show it. Survivors 90 and 106 take the reset out of the event register's
clock gate, so the event register may keep its power-up value through reset;
the interface gives ``evt_data`` a meaning only in a cycle with ``evt_valid``
high, so the bench does not read it otherwise. Survivor 2 needs a counter
past 2^21 events, which no short run reaches. The top's control survivor
(19 of 20 caught) is survivor 100, ``'!rst_n' stuck at 0`` in the enable of
the clock gate of ``u_event_merge.g_slice[3].g_entry[3]``. It was traced
later: a proof over two copies of the event merge shows that the mutant can't
change the merge's outputs in functional mode (run record "Formal proofs of
mutant survivors 96 and 100").

Flat against block timing
-------------------------

Answered in the run record "Flat timing against the slice's own sign-off".
Of the 9 ps between the worst flat path inside ``u_slice1`` and the slice's
own figure, 5.25 ps came from the flow's own extraction, which flat timing no
longer reads, and 5.15 ps from the layout tool's model of gate inputs that
switch together, which sign-off's timer lacks. The clock at the slice's pin
is sharper in every placement than in the slice's own run, so the slice's
constraints are not kinder than any context and stay as they are. Flat
timing now reads both sign-off runs' netlists and per-corner parasitics and
reports each slice instance. It keeps the joint-input model, so it is the
stricter of the two timers.

Reset with unknowns in the netlists
-----------------------------------

The four-state reset test now also runs each level's final netlist in zero
delay, with scan_en at 0 and the memories and clock gate as the bench's
models (``make fourstate-netlist``). The gates take Yosys's models of the TT
Liberty. Its flop models were found wrong under X: SDFHx1 to x3 and
DFFASRHQNx1 take an edge to or from X as a clean edge, and DFFASRHQNx1
ignores an unknown clear or preset (193 failures in the model check). The
flops are therefore written by ``tests/fourstate/cell_models.py``, and every
model that the netlists use is checked over 0, 1 and X against its Liberty
function before the runs.

=======================  =====================  ===========
Run                      Result                 Time
=======================  =====================  ===========
Cell models (142 types)  pass, 68,352 steps     0.3 s
``qpc_slice`` netlist    pass, 1,823 checks     0.7 s
``qpc_top`` netlist      pass, 3,502 checks     3.1 s
=======================  =====================  ===========

No control output is unknown after reset in either netlist, so no design
fault was found. The self-tests fail as they should: a flop model that starts
at 0 and an AND2 that turns X into 0 are both named, and a copy of each
netlist whose ``op_credit`` (slice) or ``evt_tvalid`` (top) flop takes X on D
fails naming that output.

Equivalence left to random cycles
---------------------------------

The sign-off command's ``rtl`` check left 43 compare points of the slice and
32 of the top to random cycles. They are undecided, not unmatched: clocks and
resets were proved for every register, and the check gives its solver 3,000
conflicts a point. Each group is logic whose netlist has no inner node that
matches one of the RTL:

* the memories' write data bits 0, 126 and 127, the widest XOR trees of the
  SEC-DED encoder (bit 0, the overall parity, is 266 gates over 140 inputs,
  and synthesis cancelled the data bits that it repeats);
* ``evt_data[8..30]``, the GAP record's missing-PSN count ``distance -
  $countones(bitmap)``, which synthesis builds as one adder tree (494 to 650
  gates a bit);
* ``way_hit``, ``way_tag_single`` and ``way_tag_double``, the decoders'
  parity checks over 64- and 128-bit words;
* the top's 32 ICRC bits, whose cones share 2,127 gates that each serve
  about 4.8 bits, where the RTL as read has one XOR tree a bit.

Flop names are already kept, and a kept hierarchy around the ICRC or the
SEC-DED modules would keep only their ports, since the trees lie wholly
inside them. No naming or synthesis setting reaches these points, so the
layouts stay as they are. The equivalence checker, which takes the synthesis
stages as hints, proves each level's final netlist equal to the RTL instead
(``make equiv-final-slice``, ``equiv-final-top``): 1,032 of 1,032 compare
points of the slice in 10 s and 1,265 of 1,265 of the top in 8 s, nothing
undecided. It compares at outputs, memory pins and the slices' pins, so the
14 write data bits and the 23 event bits are checked directly and the 38
decoder and ICRC bits through what they drive. A swapped gate in the gap count
and in the tag decoder was found (exit 1). The gap count's swap was later
found to depend on machine load and gave way to one in the next expected PSN
(run record "Speed grade at 1.2 GHz", section "Equivalence self-test"). A
swapped gate in the ICRC ended
undecided after about 500 s (exit 2), so ``equiv-final-selftest-icrc`` stays a
listed miss: the check shows no difference there.

Not run
-------

The flat timing was not run at the TT corner. The DRC of both release runs
covered 50 of the slice's 247 windows and a like share at the top.
