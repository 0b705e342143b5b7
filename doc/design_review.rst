Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each row below is a
failing case that the review showed, what the plan does about it, and the test
or run that covers it. A second review of the plan added cases R1 to R4. Cases L1 to L5 came from
working the late change (the specification, section "Length check") through
the same way before its RTL was written.
Test names are runs of the top-level testbench (``+test=NAME``) or unit
benches under tests/unit/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A hot queue pair's packets come 6.3 cycles apart while its completions
       lag by hundreds of nanoseconds, so one pending immediate per flow is
       replaced before its completion arrives.
     - serious
     - The requirement fixes one pending immediate per flow. The specification
       states the matching window (section "Completions"): a completion that
       finds none is ``UNMATCHED``, and the next message releases the pending
       one as ``OVERRUN`` with its immediate and length.
     - ``immediates`` (lagging completions), ``workload`` (inside the window)
   * - O2
     - MIDDLE 11, FIRST 10, LAST 12 summed from FIRST to LAST gives 1536
       bytes instead of 2560.
     - serious
     - Reassembly is by PSN: every counted packet adds its bytes whatever its
       order, and the message closes when the expected PSN passes its LAST,
       which the tag's message state records.
     - flow model, ``reorder``, tests/unit/flow
   * - O3
     - Two UD senders to one QP, and coalesced ACKs, raise false gaps and
       duplicates on a destination-only key.
     - serious
     - PSN tracking applies to RC and UC requests only. Responses and
       datagrams are counted without touching PSN state, and a READ request
       advances the expected PSN by its response count.
     - ``reorder`` (two UD senders, ACKs mixed in, READ requests)
   * - O4
     - Two-record FIFO rows strand r3 in the row register and let r4 pass it.
     - serious
     - Record-granular pointers, a lone record written into its half row,
       and pass-through only while the FIFO and its staging are empty.
     - ``backpressure``, tests/unit/top
   * - L1
     - A synchronous reset never reaches registers behind a closed clock gate,
       so an armed injection register survives ``rst_n`` and corrupts bucket 0
       during the table clear.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - four-state simulation after reset, ``resets`` with injection armed
   * - L2
     - A ring read that races a core reset returns cleared data with good
       status.
     - serious
     - The core-side responder is cleared by the handshake and the
       synchronized ring reset, not by the core reset, and answers status 2
       while the core is in reset or clearing.
     - ``resets`` (``rst_n`` in each cycle of a ring access), tests/unit/common
   * - L3
     - A double-bit error in a way that is not hit is reported on every
       operation, and one in the hit way, read again before the write lands,
       invalidates the fresh copy.
     - serious
     - Per-way write enables also write back every way with an error, and the
       per-way bypass replaces the error flags along with the data.
     - ``ecc``, tests/unit/slice
   * - L4
     - A 31-bit offset wraps on a 2\ :sup:`31`-byte message.
     - serious
     - The offset is 32 bits; the message state lives in the tag.
     - tests/unit/flow (2\ :sup:`31` boundary)
   * - L5, B2
     - The 68 um spine exceeds the 12 um channel limit between slices.
     - serious
     - Not adopted as proposed. Rows 12 um apart would face one row's pins at
       the other row instead of the top logic. The spine is the top logic's
       placement region, and the 12 um limit holds for the gaps within each
       row.
     - scripts/check_floorplan (gaps within rows, pin edges facing the spine)
   * - B1
     - Read both as width to height, the slice ratio leaves 40% of a 1.3:1 top
       empty.
     - serious
     - The slice's 1:1.5 is read as height to width and the top's 1.3:1 as
       width to height, as the plan states.
     - scripts/check_floorplan (both ratios)
   * - B3
     - One feed point per bump cannot hold the top's 2.0% drop.
     - serious
     - Each bump is modelled as feed points along the M9 straps under its
       16 um pad, the FIFO macros sit in two pairs, and bumps surround the
       keep-out.
     - sign-off drop check at the top (first full pass)
   * - M1
     - ``DESC_DEPTH`` of 2 gives 304 Mops/s against 338 needed.
     - minor
     - At least 3; 4 is planned.
     - ``workload`` at the chosen depth
   * - M2
     - A flow's first two packets swapped (101, then 100) report 100 as a
       duplicate.
     - minor
     - A fresh flow takes a packet up to 31 PSNs behind silently.
     - flow model, tests/unit/flow, ``reorder``
   * - M3
     - A corrupted IPv4 length points the ICRC end past ``pkt_tlast`` and
       stalls the ingress.
     - minor
     - The covered region ends at ``pkt_tlast`` at the latest, and the frame
       is counted as malformed.
     - ``frames``, tests/unit/ingress
   * - M4
     - After a core reset alone the aggregator can resume mid-frame.
     - minor
     - The ingress drops beats up to the first ``pkt_tlast``.
     - ``resets``, tests/unit/ingress
   * - M5
     - A single-bit error read again before its corrected write lands is
       counted twice.
     - minor
     - The per-way bypass of L3 clears the error flags.
     - ``ecc``
   * - M6
     - The 256x128 macro's address and control pins lie 78 to 84 um above its
       lower edge in R0.
     - minor
     - Macros are placed in MX and R180 so those pins face the logic.
     - scripts/check_floorplan (macro orientation)
   * - M7
     - Cells grow 8 to 24% from synthesis to routing.
     - minor
     - The outline is set at the freeze for 54% utilization as routed.
     - first full pass (issue of the outline)
   * - M8
     - Slice input hold budgets taken from the farthest slice would be
       optimistic.
     - minor
     - Setup budgets come from the farthest slice and hold budgets from the
       nearest; flat timing is the judge.
     - flat timing across both levels
   * - M9
     - The ICRC engine may take the top well past 16,000 cells.
     - minor
     - The planned size is corrected after the first synthesis; the top's
       locked ceiling of 32,000 leaves room.
     - synthesis cell counts in runs/
   * - M10
     - The event FIFO carries no code.
     - minor
     - SEC-DED applies to the flow table; two 128-bit records fill a row.
     - none needed
   * - M11
     - Spare cells were planned for the late change.
     - minor
     - Dropped; the late change places its cells in the slice's free area.
     - ECO run
   * - R1
     - A packet with a failed ICRC and a flipped PSN bit slides the window by a
       million PSNs; a flipped QP bit evicts a healthy flow.
     - serious
     - A packet with a bad ICRC raises only ``ICRC_FAIL``: no allocation,
       eviction or change of PSN, bitmap, offset or immediate.
     - ``frames`` (flipped PSN and QP bits), tests/unit/flow
   * - R2
     - A message awaiting its completion and the next message share one
       length field, so the late change would see a false mismatch.
     - serious
     - The first counted packet of the next message releases the pending one
       as ``OVERRUN`` with its own length, so lengths are never mixed. Keeping
       both for matching needs a per-slice store of closed messages, which is
       not built: the matching window is narrower than that store would give.
     - ``immediates``; per-slice store open
   * - R3
     - Reordering across a message boundary (10 FIRST, 12 ONLY with b,
       11 LAST with a) mixes two messages' lengths and immediates.
     - serious
     - An early packet that belongs to a later message is not counted; the
       record that passes over it carries ``reasm_lost``, and a length that
       misses bytes carries ``length_invalid``. Correct lengths for both
       messages need a store of early packets, which is not built.
     - ``reorder``, flow model; per-slice store open
   * - R4
     - An early RDMA READ loses its response count and causes a false gap.
     - serious
     - An early READ marks every PSN of its span within the window. The part
       of the span beyond the window is dropped, which can still raise a
       false ``GAP``; storing it with the flow is not built.
     - ``reorder`` (early READ within the window); beyond the window open
   * - F1
     - The flow model passes an uncounted early immediate two messages ahead
       without ``reasm_lost``.
     - minor
     - Fixed: ``lost_next`` is kept while bitmap bits are left, and an
       in-order advance that passes received PSNs with it set carries
       ``reasm_lost`` (the specification, section "Requests (RC and UC)",
       step 5).
     - flow model ``flow-spec``, ``need-next-kept``;
       ``reorder`` (``model_drop_passed_unreported``)
   * - F2
     - An early LAST with immediate beyond the recorded LAST loses its
       immediate, a case no accepted limit names.
     - minor
     - Accepted as a limit. The context holds one immediate, and the loss is
       reported by ``reasm_lost`` when the packet is passed over.
     - flow model ``need-beyond-drop``;
       ``reorder`` (``model_last_beyond_dropped``)
   * - F3
     - An early MIDDLE of a later message is counted into the open message.
     - minor
     - Fixed: a counted early MIDDLE sets ``lost_cur`` and ``lost_next``, so
       both messages' lengths are flagged.
     - flow model ``flow-middle``, ``need-middle-lost``;
       ``reorder`` (``model_middle_counted``)
   * - L1
     - A receive completion of a UD SEND with immediate counts the 40-byte GRH
       in its byte count, so a check of every match would flag each datagram.
     - serious
     - Only completions with opcode 1 (RDMA WRITE with immediate) are
       checked, as the late change asks. SENDs keep ``MATCH``.
     - ``lengths`` (UD and RC SEND with differing counts);
       tests/unit/slice ``tb_length_check`` (opcode 2)
   * - L2
     - A message whose early packets could not be counted reassembles too
       short, so its matching completion would always raise the new code.
     - minor
     - The check is not made when the ``MATCH`` carries ``length_invalid``,
       which already reports the short length.
     - ``lengths`` (length flagged invalid); ``tb_length_check``
   * - L3
     - A check in the update cycle would lengthen its worst path, which had
       31.8 ps to spare at sign-off.
     - serious
     - The check works on the registered record after the event register, so
       only the code bits' path to the port grows, within the slice's 300 ps
       output budget, and the latency stays 16 cycles.
     - ECO slice sign-off (slack, ports); flat timing of the ECO design;
       ``latency``
   * - L4
     - The check follows the completion's opcode, not the message's type
       (which the flow state does not keep), so a SEND answered by an opcode-1
       completion is checked.
     - minor
     - Accepted: the completion's opcode says what the receiver saw, and both
       lengths go out with the record.
     - ``lengths`` (SEND answered as a WRITE)
   * - L5
     - The flop that the ECO adds is not on a scan chain, so its stuck-at
       faults are not reached by scan.
     - minor
     - Accepted for the ECO: the chains were stitched at placement and stay
       as they are. A new floorplan would take it into a chain.
     - ``scan-shift-slice-eco`` (chains unchanged)
