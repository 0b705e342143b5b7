Formal proofs of mutant survivors 96 and 100
============================================

The mutants check of sign-off (``signoff run ... --only mutants``) leaves two
control survivors that no test can kill, slice survivor 96 in the ring node
and top survivor 100 in the event merge. Both are now proven unobservable in
functional mode by SymbiYosys jobs in ``formal/``, which read the RTL from
``rtl/`` as it stands. Each job has a proof, covers that reach the mutated
logic, and a false variant that must fail. ``make formal-survivors`` runs them
and fails unless every task ends as expected. It is not part of ``make ci``.

Running the proofs
------------------

.. code-block:: text

   make formal-survivors

The target needs sby, Yosys with read_slang and Yices. It works in
``build/formal/`` (``FORMAL_WORK``), runs the two jobs one after the other
with at most two solver processes (``FORMAL_THREADS``), stops a job after 30
minutes (``FORMAL_TIMEOUT``), and checks the status of every task. A false
variant counts only if its counterexample is on the named assertion. The run
of 2026-12-26 (Yosys 0.69, SBY 0.68, Yices 2.7.0) took 2 min 53 s in all:

.. list-table::
   :header-rows: 1

   * - Job and task
     - Expected
     - Result
     - Time
   * - ``ring_node_request`` prove
     - PASS
     - PASS, k-induction at depth 8
     - under 1 s
   * - ``ring_node_request`` cover
     - PASS
     - both covers reached, steps 2 and 20
     - under 1 s
   * - ``ring_node_request`` without_mode
     - FAIL
     - FAIL on ``request_low`` at step 10
     - 1 s
   * - ``event_merge_entry`` prove
     - PASS
     - PASS, k-induction at depth 4
     - 66 s
   * - ``event_merge_entry`` cover
     - PASS
     - both covers reached, steps 3 and 13
     - 3 s
   * - ``event_merge_entry`` scan_free
     - FAIL
     - FAIL on ``outputs_equal`` at step 15
     - 171 s

.. code-block:: text

   ring_node_request_prove: PASS (expected PASS)
   ring_node_request_cover: PASS (expected PASS)
   ring_node_request_without_mode: FAIL (expected FAIL)
   event_merge_entry_prove: PASS (expected PASS)
   event_merge_entry_cover: PASS (expected PASS)
   event_merge_entry_scan_free: FAIL (expected FAIL)
   formal-survivors: all tasks as expected

Survivor 96, the ring request on the late-frame branch
------------------------------------------------------

In ``qpc_ring_node`` a taken frame whose command byte has bit 7 set turns into
a late frame at ``if (in_count == 3'd1 && ring_in_data[7])``. That branch does
not assign ``ring_req``, so the register keeps its value. The mutant loads 0
there instead, and it differs from the RTL only if the branch is taken while
the request is high. The job proves that this never happens.

A checker is bound into ``qpc_ring_node`` and asserts ``request_low``, the
request being low whenever the branch is taken out of reset. The acknowledge
``ack_ring`` is cut to a free input, so the ring side sees every acknowledge
sequence that the core side could send at any clock ratio, and the core side
drops out of the proof. The reset is asserted in the first cycle and every
input is free after it. Plain k-induction cannot close this at any depth,
because a state with the request high and the node idle is unreachable but
never left. Two invariants close it: the request is high exactly in
``NODE_REQUEST``, and a taken frame past its first byte keeps the node in
``NODE_RECEIVE``. All three assertions are proven.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

The cover ``late_reached`` takes the branch at step 2, on the second byte of
the first frame after reset. ``late_after_request`` takes it at step 20, after
a whole request, answer and release without a reset in between. The false variant ``without_mode`` drops
the ``in_mode == MODE_TAKE`` term from the branch condition. It fails at step
10, where the node waits with its request up and the second byte of a
back-to-back frame, which the node drops, has bit 7 set:

.. code-block:: text

   summary:   failed assertion qpc_ring_node.\u_request_check.request_low at ring_node_request.sv:51.9-51.41 step 10

The mutant is therefore equivalent to the RTL from reset, for any input at the
node and any acknowledge timing, so no test at either level can catch it.

Survivor 100, the reset term of one event merge entry's clock gate
------------------------------------------------------------------

The mutant takes ``!rst_n`` out of the enable of
``u_event_merge.g_slice[3].g_entry[3].u_entry_gate``. With ``scan_en`` at 0
that entry is then not cleared by a reset unless slice 3 writes it in that
cycle, so the mutated term does change state. It can only matter if the entry
reaches the merge's outputs before it is written again. Reading the RTL, the
output register loads only on a grant or in reset while ``scan_en`` is 0. A
grant of slice 3 at ``rd_ptr`` 3 needs ``count[3]`` above 0, and after a reset
that means four records of slice 3 have been written, the fourth one into
that entry. We expected the mutant to be unobservable and proved it.

``formal/event_merge_entry.sv`` instantiates ``qpc_event_merge`` twice on the
same inputs. The job script finds the OR that drives ``u_mutant``'s enable,
checks that its second operand is ``!rst_n``, sets that operand to 0 with
Yosys's ``mutate`` and checks that ``u_gold`` keeps its own. The clock gates
use the bench's simulation model of ``ICGx1_ASAP7_75t_R`` (latch open while
the clock is low), and the job runs with ``multiclock on``, so ``clk`` is a
free input and gated registers load only when their gate opens. Both copies
start from independent arbitrary states. The reset is held for the first two
clock edges because the first edge can find a gate's latch closed. Every input
is free after that, including ``evt_valid`` beyond the slices' credits, except
``scan_en``, which is held at 0 as the document "Interface" (section "Clocks
and resets") gives for functional mode. The assertion ``outputs_equal`` compares
``evt_credit``, ``rec_valid`` and ``rec_data`` at every step after the reset.
Three invariants close the induction: the control registers are equal, the
other fifteen entries are equal, and while the mutated entry differs, slice 3
has not wrapped (``rd_ptr <= wr_ptr`` and ``count = wr_ptr - rd_ptr``).

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

Steps here are solver steps, at least two to a clock cycle. The cover
``entry_stale`` reaches a state at step 3 in which the mutant's entry holds its
power-up value after the reset while the RTL's holds 0.
``entry_read_after_stale`` then grants that entry to the output register at
step 13, after it was written again, with the outputs equal up to there.

The false variant ``scan_free`` leaves ``scan_en`` free and holds
``evt_data`` at 0, which keeps the unrolled comparison small. It fails at
step 15:

.. code-block:: text

   summary:   failed assertion event_merge_entry_miter.outputs_equal at event_merge_entry.sv:112.7-112.44 step 15

The trace is the one sequence that shows the mutant. After a reset, three
records of slice 3 pass through the merge. The third one waits in the output
register with ``rec_ready`` low, no slice holds another record, so the grant
logic points at slice 3 with ``rd_ptr`` at 3. ``scan_en`` is then high for
one clock edge, the test enable opens the output register's gate, and the
waiting record takes the contents of entry 3. That is 0 in the RTL and the
power-up value in the mutant, and ``rec_valid`` stays high, so the FIFO would
take it.

The mutant is therefore unobservable at the top's ports in functional mode.
It shows in the RTL only when ``scan_en`` rises while records move. In the
netlist that is scan shift, which the RTL does not model, and even the RTL
overwrites the waiting record there, so the reference model has no result to
compare. The bench holds ``scan_en`` at 0 and stays unchanged. We did not run
the sequence at ``qpc_top``.

Checks of the target itself
---------------------------

The edited jobs below ran in copies of ``formal/`` under
``build/formal/scratch/`` with ``rtl/`` and ``tb/`` linked in, and the other
rows changed only a setting or an argument. All of them ran before the last
edits, which added the time-out and rewrapped two lines. The target, or the
status check on its own, failed every time.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the target reported
   * - ``SBY=/nonexistent/sby``
     - ``/nonexistent/sby not found``, before any job ran
   * - Both induction invariants of the ring node removed
     - ``ring_node_request_prove: UNKNOWN (expected PASS)``, induction failed
   * - Mutant looked up at ``g_entry[4]``, which does not exist
     - ``ERROR (expected ...)`` for all three merge tasks, on the selection
       check before the mutation
   * - ``FORMAL_TIMEOUT=20``
     - ``no status`` for the merge's prove and scan_free tasks
   * - ``request_low`` inverted
     - ``ring_node_request_prove: FAIL (expected PASS)`` at step 2
   * - ``without_mode`` reading the real property
     - ``ring_node_request_without_mode: PASS (expected FAIL)``
   * - The ring node's false variant checked against ``take_receives``
     - ``FAIL, but not on take_receives``

Before the invariants were written, ABC's PDR ran on the merge's miter for
15 minutes without an answer and was stopped. With the record data free, the
BMC of ``scan_free`` took 10.5 minutes to reach its failure at step 15, and
with ``skip 12`` it had not answered after 30 minutes.

Not covered
-----------

Both proofs are at module level with free inputs, which allows more than the
slice and the top can drive. They were not run on ``qpc_slice`` or
``qpc_top``. The solvers are two-state, so arbitrary initial values stand in
for X, and X propagation in simulation is not modelled. The ring node's proof
leaves out the core-side responder, which reaches the ring side only through
the acknowledge that is left free there. The
clock gate is the bench's behavioural model, not the kit's cell. The mutants
check was not run again, and both mutants will keep surviving, because
neither can be seen by a functional test.
