RTL freeze and sign-off from a clean checkout
=============================================

The RTL is frozen at commit 2adbca3, the last change to ``rtl/``. That change
came from the flow model. Runs ``flow-spec`` and ``flow-middle`` of ``make
model`` failed on the per-flow machine as the specification then read it (an
uncounted early immediate passed without ``reasm_lost``, and an early MIDDLE
of a later message counted into the open one, design review F1 and F3). The
specification took the rules that the model had proposed, the update logic of
the slice followed, and ``make model`` now ends with 21 passed and 0 failed.
The reference model and the flow unit bench follow the same text, and the
reorder run holds the three newest model cases. Later RTL changes need a
reason from a report, a review or a failing test.

The slice's outline was set at the same point, as the specification derives
in its section "Outlines": 182.52 x 121.50 um (22,176 um2) in place of 180.04
x 119.88 um, for 54% as routed. The top grew to 405.00 x 311.31 um around it.

Trial runs
----------

Before the clean run, the new outline was tried in the working tree while the
reference model was still being brought to the new rules. The slice's whole
run passed every layout check and failed on the bench, as expected, and on
its recorded area:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 855 s
         error run: run test=reorder of qpc_tb does not pass: BENCH FAIL: [cycle 424] extra record:
         REASM slice 0 way 0 bucket 20 flags 1000 ...
   FAIL  record       15 of 17 items passed, 0 s
         fail die_area_um2: 22176, recorded as 21583 (within 432)

The extra ``REASM`` records were those of the new passing rule, which the
reference model did not yet raise. The area is the new outline's, and the
clean run recorded it. The top's layout groups passed at +71.0 ps setup and
+12.2 ps hold, with ``levels`` failing for want of a passing slice run. That
top had been repaired for hold against the old slice's FF view. The make
rules built the new slice's FF view only after the top's clock tree, because
that view was in the stage's stamp but not among its prerequisites. It is a
prerequisite now, and the clean run built the views first.

The run
-------

``make signoff`` ran once from a clean clone of commit 8876a06, with
``build/`` empty. It built both levels from the sources to GDS (the slice's
views one corner a session), ran the sign-off command in full at each level
with ``--record``, and ran our own checks. It took 69 minutes on the machine's
15 cores, the sign-off runs at 8.

.. code-block:: text

   layouts: pass in 100 s
   check-bumps: pass in 2 s
   check-floorplan-top: pass in 2 s
   check-targets: pass in 15 s
   check-targets-selftest: pass in 32 s
   flat-timing: pass in 9 s
   scan-shift-top: pass in 102 s
   scan-shift-top-selftest: pass in 118 s
   fourstate: pass in 1 s
   signoff-qpc_slice: pass in 1152 s
   signoff-qpc_top: pass in 2572 s
   SIGNOFF PASS qpc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS qpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other step of the summary (the floorplan checks of the slice and their
self-test, the bump self-test, the slice's shift test and its self-test, the
four-state self-test) passed too. ``lock`` does not apply in a clone that has
no locked copy beside it, and ``record`` does not apply to a run that records.
The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, last whole run
     - Slice, this run
     - Top, last whole run
     - Top, this run
   * - Setup slack, SS (func)
     - +37.8 ps
     - +31.8 ps
     - +69.4 ps
     - +84.4 ps
   * - Hold slack, FF (func and shift)
     - +8.4 ps
     - +11.4 ps
     - +7.8 ps
     - +12.9 ps
   * - Static drop, worst rail
     - 0.17%
     - 0.17%
     - 1.65%
     - 1.50% (VSS), 1.23% (VDD)
   * - Utilization of the slice outline
     - 55.3%
     - 53.9%
     -
     -
   * - Routed cells, cell area
     - 22,866
     - 22,536, 3,427 um2
     - 27,114, 4,461 um2
     - 27,776, 4,525 um2
   * - Power (workload, TT)
     - 47.4 mW
     - 47.4 mW
     - 217.0 mW
     - 216.8 mW
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 99.8%, 99.6%
     - 100%, 100%
     - 99.9%, 99.8%

The worst setup path of the slice runs from ``way_hit`` into the context
write register, and its worst hold ends are shift paths into scan inputs. At
the top the worst setup path is in the header extractor and the worst hold
ends at FF are in the event FIFO's stages. Flat timing across both levels gave
+22.8 ps setup and +26.2 ps hold at SS and +11.7 ps hold at FF in the
functional mode, and +4,485.1 ps and +11.7 ps in shift. The worst flat setup
path lies inside a slice (``u_slice1``, from a descriptor register into the
context write register), 9 ps below the slice's own sign-off figure. Where
the difference comes from was not traced.

The one line that coverage misses at both levels is the ``default`` of the
opcode decode in the flow update. Since the decode names the MIDDLE opcodes,
its twelve items cover every opcode that can reach it, so the line cannot be
reached. It stays, because the RTL is frozen and the figure is within the
bar.

In the working repository
-------------------------

The same layouts, rebuilt in the working repository at commit e728d70 (its DEF
and GDS files equal the clean run's byte for byte), then went through the
whole command once more without ``--record``, so that ``lock`` and
``record`` were judged too. Both passed with the clean run's figures:

.. code-block:: text

   SIGNOFF PASS qpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not judged
-------------------

Paths and power through the memories rest on their typical-only views with
10% derates, so those figures are estimates. The DRC deck ran on 50 of the
slice's 247 windows and 263 of the top's 1,312. The ``rtl`` check left 43
compare points at the slice and 32 at the top to 20,000 random cycles. Both
equivalence checks compare the functional mode alone, so the scan chains rest
on the shift tests, which pushed 256 bits through each of the 20 chains of the
top and the 4 of the slice. The four-state test runs the RTL, where an
unknown condition takes a branch, so it is weaker than a run of the netlists
would be.
