Release 1.0
===========

Release 1.0 is the ECO design, the frozen design with the architects' late
change put into its routed slice, signed off from a clean checkout. It is
commit 7d2d6b5, which added it to the README. Its sources (RTL, patches,
flow, constraints and sign-off configurations) are those of commit 8ab227d,
from which the release run below was made. The commits after it changed
records, documents, the ECO top's record, the ECO hand-off manifest and CI's
list of packages. It contains:

* the RTL of both levels (``rtl/``), frozen at commit 2adbca3, and the late
  change as the patch ``eco/late_change_rtl.patch`` with its bench patch
  ``eco/late_change_tb.patch``;
* the layout flow of both levels and the ECO stage on the routed slice
  (``flow/``), the constraints by level and mode (``constraints/``) and the
  sign-off configurations of both designs (``signoff/``);
* the hand-off set of each design, built by ``make handoff`` and
  ``make handoff HANDOFF=eco`` and listed with checksums in
  ``handoff/frozen.manifest`` and ``handoff/eco.manifest``;
* the specification, the interface, the design review and the integration
  notes (``doc/``), and the run records (``runs/``).

Its figures come from the sign-off command's whole runs in the working
repository that wrote ``runs/signoff.csv`` (``record-slice``,
``record-slice-eco``, ``record-top-eco``) and its release runs of the frozen
design (``closure-slice-release``, ``closure-top-release``), all on layouts
that ``make signoff`` rebuilds byte for byte, as the committed hand-off
manifests show. The README gives them in its section "Targets and results".

The release run
---------------

``make signoff`` ran once from a clean clone of commit 8ab227d with
``build/`` empty (run ``release-1.0``). The ECO top's record and the ECO
hand-off manifest, committed next in 109c53b with no change to a source, were
pulled into the clone before its top-level runs. Its summary:

.. code-block:: text

   commit 8ab227d
   layouts: pass in 204 s
   check-bumps: pass in 2 s
   check-bumps-selftest: pass in 2 s
   check-floorplan-slice: pass in 2 s
   check-floorplan-top: pass in 2 s
   check-floorplan-selftest: pass in 3 s
   check-targets: pass in 21 s
   check-targets-selftest: pass in 43 s
   check-eco-abstract: pass in 1 s
   scan-shift-slice: pass in 39 s
   scan-shift-slice-selftest: pass in 32 s
   scan-shift-top: pass in 181 s
   scan-shift-top-selftest: pass in 196 s
   scan-shift-slice-eco: pass in 39 s
   scan-shift-top-eco: pass in 191 s
   fourstate: pass in 1 s
   fourstate-selftest: pass in 2 s
   fourstate-netlist: pass in 13 s
   fourstate-netlist-selftest: pass in 11 s
   fourstate-netlist-eco: pass in 15 s
   eco-unit: pass in 6 s
   eco-fourstate: pass in 1 s
   equiv-final-slice: pass in 13 s
   equiv-final-top: pass in 10 s
   equiv-final-selftest: FAIL in 494 s
   equiv-final-slice-eco: pass in 19 s
   signoff-slices: pass in 2794 s
   signoff-tops: pass in 3971 s
   flat-timing: pass in 22 s
   flat-timing-eco: pass in 21 s
   handoff-check-frozen: pass in 6 s
   handoff-check-eco: pass in 6 s
   handoff-check-selftest: pass in 3 s
   SIGNOFF PASS qpc_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_top-eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

It took 139 minutes, and every step passed but one: the equivalence check's
self-test on the slice's gap count ended undecided (exit 2 after 491 s) where
it must find the swapped gate. The same self-test found it (exit 1, 159 s) in
the working repository's run of ``make signoff`` at commit 04aca84, so it is
listed as a miss that depends on the run, not on the design (run record
"Speed grade at 1.2 GHz", section "Equivalence self-test", gives the case
that replaced it). The release runs of both slices passed (``SIGNOFF PASS
qpc_slice``, 28 checks, and ``SIGNOFF PASS qpc_slice-eco``, 29 checks,
``lock`` not applicable in a clone without the locked copy beside it), and so
did both tops' (``SIGNOFF PASS qpc_top``, 29 checks, and ``SIGNOFF PASS
qpc_top-eco``, 29 checks). The figures of these release runs lie within the
record check's 2% of the recorded ones. The flat timing of both designs
passed with the recorded figures, and the hand-off sets that the clean run
built match the committed manifests file for file (36 files each).

What is open
------------

* The per-flow machine's accepted limits (design review R2, R3 and R4). A
  flow holds one pending immediate, so a hot queue pair is matched only when
  each completion arrives before its next message's first counted packet.
  Early packets of a later message are not counted, and the loss is flagged.
  An early READ's span beyond the reorder window is dropped.
* Timing and power through the memories rest on their typical-only views
  (with 10% derates) and are estimates, as are the power and drop figures.
* The sign-off command's DRC runs on sampled windows (50 of the slice's
  247).
* The sign-off ``rtl`` check leaves 43 compare points of the slice and 32 of
  the top to random cycles. The equivalence tool proves every compare point
  of both final netlists and of the ECO slice's, but a swapped gate in the
  top's ICRC ended undecided there, so that self-test stays a listed miss
  (``equiv-final-selftest-icrc``).
* Surviving mutants, above the bars: slice 1 of 30 and 3 of 20 control, top
  1 and 1. The slice's were read against the RTL: a reset that no port can
  show, the event clock gate's reset term (the record is read only with
  ``evt_valid``) and a ring branch whose request is always low already. The
  top's are a counter bit past 2^21 events and the reset term of one event
  merge entry's clock gate (run record "Closure of the frozen design under
  the release bars"). The ring branch (survivor 96) and the merge entry's gate
  (survivor 100) are proven unobservable in functional mode by
  ``make formal-survivors`` (run record "Formal proofs of mutant survivors 96
  and 100").
* The ECO's one flop is not on a scan chain.
* The one line that coverage misses at each level is the unreachable
  ``default`` of the flow update's opcode decode.
