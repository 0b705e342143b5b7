autunite-qpc specification
==========================

The queue-pair correlator watches one 200GbE RoCEv2 link of the traffic
analyzer. It takes mirrored packets and the host's receive completions, keeps
state for up to 4,096 flows, and writes one 128-bit event record for each
thing worth reporting: PSN gaps and duplicates, ICRC failures, completions
matched to their messages or left unmatched, evictions and memory errors. The
analyzer chip carries four correlators, one per monitored link.

The design is hardened at two levels in ASAP7. The slice ``qpc_slice`` is
built once and placed four times (``u_slice0`` to ``u_slice3``). The top
``qpc_top`` holds the ingress, the dispatcher, the event merge and FIFO, and
the four slices. What is seen at the ports and registers is in
doc/interface.rst, the interface document.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.0625 GHz (941.176 ps) at SS, 0.63 V, 100 C
   * - Ring clock ``ring_clk``
     - 200 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` = 1)
   * - Uncertainty
     - setup 28 ps, hold 8 ps
   * - Port delays at the top
     - packets 380 ps, completions 470 ps, events 425 ps, ring 2.5 ns
   * - Vt mix
     - SLVT on at most 35% of cells
   * - Throughput
     - one hot queue pair of 128-byte packets, each with its completion, at
       200GbE line rate (168.92 Mpps)
   * - Event latency
     - at most 20 cycles from a packet's last beat to its record, without
       contention
   * - Static IR drop
     - 0.5% in a slice and 2.0% at the top, of each rail
   * - Size
     - 24,000 cells per slice and 16,000 at the top as placed (planned);
       see "Sizes" for the figures of the first placement

Data flow
---------

A packet enters on the west edge as 256-bit AXI4-Stream beats. The header
extractor captures the first three beats of a frame, which hold every header
that the correlator reads (at most 78 bytes with a VLAN tag), and checks that
the frame is RoCEv2 over IPv4. The ICRC engine runs CRC-32 over 32 bytes a
cycle alongside it, with the invariant fields masked. The covered region ends
where the IPv4 total length says, but never later than ``pkt_tlast``, so
Ethernet padding is skipped and a frame with a bad length cannot stall the
ingress. Frames that are not RoCEv2 are counted and dropped, and so are
malformed ones.

The flow hash maps the 56-bit key {destination address, destination QP} to a
slice and a bucket, as the interface document's "Flow hash" gives. The index
is the QP's low 10 bits XOR a fold of the other 46 key bits, so a tag needs to
store only that 46-bit quotient.

Once a packet's last beat and ICRC result are in, the dispatcher sends its
descriptor to the slice. Completions arrive as 128-bit records and become
completion descriptors for the same slice as their flow. Each slice has its
own credit counter, and the dispatcher can send one descriptor to every slice
in a cycle. When a packet and a completion for one slice meet in a cycle, the
packet goes first.

Each slice runs one operation every two cycles through its loop and raises at
most one record per operation. The top merges the slices' records round-robin
into the event FIFO, one record a cycle, and sends them east as 128-bit
AXI4-Stream beats.

Slice loop
----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Issue from the descriptor queue; bucket address to all eight macros;
       read
   * - 1
     - SEC-DED decode of 4 tags and 4 contexts; four-way tag compare;
       in-flight bypass; results registered
   * - 2
     - Per-flow update, event build; write data and per-way write enables
       registered
   * - 3
     - Check bits encoded; the enabled ways written

Reads take place on even clock edges and writes on odd ones, so each
single-port macro carries one read and one write per operation. An operation
issues in cycle 2 of the one before it, so it reads its bucket one edge before
the previous operation's write lands. In its decode cycle it compares bucket
numbers and, for every way that the previous operation writes, takes the
registered write data (before encoding) in place of the decoded word and
clears that way's error flags. When that write carries an armed error
injection, the bypass passes on instead the flags that the stored word will
show, so a back-to-back operation sees the injected error exactly as a later
one would. Nothing older than the previous operation can
be in flight, so the bypass is one 2:1 multiplexer per way behind the
decoders.

An operation writes the way that it hit or allocated when it changes it (a
``DUPLICATE``, an ``UNMATCHED`` completion, a silent packet, a response, a
datagram without immediate and a packet with a bad ICRC do not), and also
every other way of the bucket whose read showed an error: corrected data for a
single-bit error, and an all-zero word (an invalid tag) for a double-bit error
in the tag or in the context of a valid way. Each error is therefore counted
and reported once. A context error of a way whose tag is invalid is ignored.

A packet that misses allocates the first invalid way, or, when all four are
valid, evicts the way that a free-running 16-bit LFSR names and raises
``EVICT``. The LFSR (polynomial x^16 + x^14 + x^13 + x^11 + 1) shifts left
every cycle with feedback q15 ^ q13 ^ q12 ^ q10, starts at 0x0001 when the core
reset ends, and names the way by its bits [1:0] in the update cycle. The
record's way field holds the hit, allocated or evicted way (0 when there is
none). The slice has no slice number, so it rebuilds the evicted flow's
QP[9:0] as the descriptor's QP[9:0] XOR the hash folds of both quotients. A
completion that misses allocates nothing. Responses never allocate.

After a core reset each slice writes all 256 buckets of its eight macros to
zero, one bucket a cycle, which takes 256 cycles. Zero is a valid code word
with an invalid tag. Only then does the slice return its descriptor credits.

Memories and code words
-----------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Data bits
   * - fakeram_256x64
     - 4 per slice
     - Tag of one way
     - 57
   * - fakeram_256x128
     - 4 per slice
     - Context of one way
     - 120
   * - fakeram_256x64
     - 4 at the top
     - Event FIFO, 64 bits of each 256-bit row
     - 64, no code

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``). Read
data are valid only in the cycle after a read with the chip enable high.

.. list-table:: Tag data (57 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [56]
     - Valid
   * - [55:10]
     - Key quotient {address, QP[23:10]}
   * - [9:8]
     - Message state: 0 normal, 1 LAST seen ahead, 2 LAST with immediate seen
       ahead, 3 fresh
   * - [7:3]
     - Low 5 bits of the PSN of that LAST
   * - [2]
     - ``lost_cur``: the open message misses bytes of early packets
   * - [1]
     - ``lost_next``: an early packet of a later message was not counted
   * - [0]
     - ``pend_invalid``: the pending message's length misses bytes

.. list-table:: Context data (120 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [119:96]
     - Expected PSN
   * - [95:65]
     - Reorder bitmap, bit *i* for expected PSN + *i*, *i* = 1 to 31
   * - [64:33]
     - Offset: bytes of the open message, or the length of the pending one
   * - [32:1]
     - Immediate, of the pending message or of the LAST seen ahead
   * - [0]
     - Immediate pending

A 64-bit word holds 57 data bits, 6 Hamming check bits and an overall parity
bit. A 128-bit word holds 120 data bits, 7 check bits and the overall parity.
The Hamming part follows the encoder of question 2 in "Digital hardware design
in VHDL, exam solution": code position 1 is the word's most significant bit
(bit 63 or 127), position *p* is bit *W* - *p* for a word of *W* bits, check
bit *i* sits at position 2\ :sup:`i`, and the data fill the other positions in
rising order from the data's most significant bit down. Check bit *i* is the
even parity of every data position whose number has bit *i* set. The overall
parity bit is bit 0 and makes the parity of the whole word even. The all-zero
word is therefore a valid code word.

The decoder computes the syndrome (the XOR of the numbers of the positions
that hold a 1) and the overall parity. A zero syndrome with even parity is a
clean word. Odd parity is a single-bit error, at the syndrome's position (or
in the parity bit when the syndrome is zero), and is corrected. A non-zero
syndrome with even parity, or one that points outside the word, is a
double-bit error.

Per-flow machine
----------------

The machine runs once per operation, on the hit way's tag and context after
correction and bypass. Distances are modulo 2\ :sup:`24`: *d* = (PSN -
expected PSN) mod 2\ :sup:`24`. A distance of 0 is in order, 1 to 31 is early
within the window, 32 to 2\ :sup:`23` - 1 is beyond the window, and anything
else is behind it. A packet's span is its READ response count for a READ
request and 1 for every other request.

ICRC failures
~~~~~~~~~~~~~

A packet with a bad ICRC raises ``ICRC_FAIL`` and nothing else. It does not
allocate or evict a way, and it changes no PSN, bitmap, offset or immediate
(its PSN or QP may be the corrupted field). Errors found in the bucket are
still written back.

Responses and datagrams
~~~~~~~~~~~~~~~~~~~~~~~

Responses (opcodes 0x0D to 0x12) and datagrams without immediate (0x64) are
counted in ``SLICE_UNTRACKED`` and change no state; they never allocate. A
datagram with immediate (0x65) is counted there too, allocates on a miss, and
releases any pending immediate as below, then makes its own immediate pending
with its payload length as the length. UD senders share one key, so datagrams
never touch the PSN state.

Requests (RC and UC)
~~~~~~~~~~~~~~~~~~~~

Allocation sets the tag valid with the packet's quotient, and the context to
expected PSN = PSN, an empty bitmap, zero offset, no immediate pending, and
message state fresh. ``lost_cur`` is set when the allocating packet is a
MIDDLE or LAST, since its message began before the flow was seen. The packet
is then handled as in order (*d* = 0).

A fresh flow takes every packet behind it silently: no event, no change. This
keeps a swapped first pair (101, then 100) from being called a duplicate, and
also a packet older than an allocating READ request's whole span. Fresh ends
with the first packet at *d* >= 0 after the allocating one.

For *d* from 1 to 31, if bitmap bit *d* is set the packet is a
``DUPLICATE``. Behind the window (and not fresh) it is a ``DUPLICATE`` too. A
duplicate changes nothing.

Beyond the window (*d* >= 32) the flow raises ``GAP``. The first missing PSN is
the expected PSN, the count of missing PSNs is *d* less the bits set in the
bitmap (modulo 2\ :sup:`24`), and the flow restarts at the packet: expected
PSN = PSN + span, empty bitmap, message state normal, ``lost_next`` clear. The
packet's own bytes and immediate are not counted, so ``lost_cur`` is set when
the packet is FIRST or MIDDLE (its message goes on without them) and cleared
when it is LAST or ONLY. A pending immediate stays pending with its length;
otherwise the offset clears. The record carries ``open_dropped`` when a message
was open: bytes counted with no immediate pending, ``lost_cur`` set, or a LAST
seen ahead.

Otherwise (*d* = 0, or *d* from 1 to 31 with its bit clear) the packet is
accepted:

1. Marking. The PSNs from *d* to *d* + span - 1 are marked received. The part
   of an early READ's span beyond the window is dropped (listed as open in the
   design review table).
2. Counting. The packet belongs to a later message, and is not counted, when
   the message state holds a LAST seen ahead at a distance below *d*, or when
   *d* > 0 and the packet is FIRST or ONLY. Such a packet sets ``lost_next``,
   and its immediate is dropped. Any other packet belongs to the open message
   and is counted. If an immediate is pending when a packet is counted, the
   pending message is released first: ``OVERRUN`` with its immediate and
   length, offset cleared, pending cleared. The payload length is then added
   to the offset. A counted early MIDDLE (*d* > 0) sets both ``lost_cur`` and
   ``lost_next``, because it may belong to a later message whose FIRST has
   not arrived. A counted LAST or ONLY sets message state 1, or 2 with its
   immediate stored, and records its PSN's low 5 bits. If a LAST was already
   recorded, the new one is nearer (a packet beyond the recorded LAST is never
   counted), so the recorded one belonged to a later message: it is replaced,
   its immediate is lost, and both ``lost_cur`` and ``lost_next`` are set.
3. Advancing. When *d* = 0 the expected PSN moves past the packet's span and
   every received PSN that follows it. For a span of 32 or more the expected
   PSN moves by the span alone and the bitmap empties. The advance passes
   received PSNs when it moves further than the packet's own span. With
   ``lost_next`` set, such a pass may take an uncounted packet with it, so
   the record carries ``reasm_lost``.
4. Closing. When the expected PSN passes the recorded LAST, the open message
   closes. With an immediate (state 2) the immediate becomes pending, the
   offset holds the length, and ``pend_invalid`` takes ``lost_cur``. Without
   one the offset clears. The message state returns to normal. If the
   expected PSN moved beyond the LAST, the packets passed after it belonged to
   later messages: if ``lost_next`` is set the record carries ``reasm_lost``.
   When bitmap bits are still set after the advance, or the expected PSN moved
   beyond the LAST, ``lost_cur`` becomes ``lost_cur`` OR ``lost_next``, since
   an uncounted packet may belong to any later message; otherwise it clears.
   This flags some correct lengths as invalid after reordering, never the
   reverse.
5. Keeping ``lost_next``. After an advance, ``lost_next`` stays set while
   bitmap bits are still set, closed or not, because the uncounted packet may
   still be ahead. It clears once the bitmap is empty. An advance that passes
   received PSNs with ``lost_next`` set and closes nothing also sets
   ``lost_cur``, since the open message may have lost packets to the later
   one. For example, after a FIRST at PSN 100 an early ONLY with immediate
   at 103 is not counted and sets ``lost_next``. The LAST at 101 closes its
   message with bit 103 still set, so ``lost_next`` is kept. The ONLY at 102
   then closes with an advance that passes 103, and its record carries
   ``reasm_lost``.

A counted FIRST or MIDDLE leaves the state at normal. An RDMA READ request and
an atomic request count as ONLY for every rule above, with no payload, so they
too release a pending immediate. Closing happens only on a packet at *d* = 0.
A LAST is passed when the advance exceeds its distance (its recorded PSN bits
less the old expected PSN's low 5 bits, modulo 32), and the expected PSN moved
beyond it when the new expected PSN lies past LAST + 1. A counted early LAST
replaces a LAST recorded further ahead.

An allocating packet always leaves the flow fresh, even a LAST or ONLY that
closes at once. Fresh ends at the first accepted packet, or ``GAP``, after it;
silent and duplicate packets leave it fresh.

An ``OVERRUN`` carries ``length_invalid`` = ``pend_invalid`` of the released
message, whether a request or a datagram released it; ``pend_invalid`` clears
on release and on ``MATCH``. A datagram with immediate that allocates starts
its context as a request would, then replaces the offset with its length
without ``open_dropped``. A packet with a bad ICRC is counted in
``SLICE_PACKETS`` and its record in ``SLICE_EVENTS``, and the errors that it
finds are counted as for any operation, but it is not counted in
``SLICE_UNTRACKED``. An opcode that the slice does not handle changes no flow
state; it is counted in ``SLICE_PACKETS``, and errors in its bucket are
handled as for any operation. The top never sends one. The immediate class
comes from the opcode, not from the descriptor's immediate bit.

Limits of the per-flow machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow model (murphi/, ``make model``) checks these rules against a mirror
that reorders within the window, a peer that retransmits and a host that
completes. The guarantees below hold for a peer that keeps the transport's
rules. The machine holds every reported length correct or flagged, every message
with immediate matched, released or pending, no false ``GAP`` or
``DUPLICATE``, closing in PSN order, and progress, with these limits
accepted:

* A completion whose message is no longer pending may match a later message
  of the same flow with an equal immediate. For a completion of an RDMA WRITE
  with immediate, the length check of the ECO design raises
  ``LENGTH_MISMATCH`` when the two lengths then differ.
* Once a flow is no longer fresh, a packet older than the allocating one is a
  ``DUPLICATE``.
* An early FIRST or ONLY with immediate that is not counted loses its
  immediate; its completion is ``UNMATCHED``, and the loss shows only as
  ``reasm_lost`` when the packet is passed over.
* A replaced LAST loses its immediate without a record of its own.
* The part of an early READ's span beyond the window is dropped, so a peer
  whose READ span crosses the window can raise a false ``GAP``.
* A datagram with immediate on the key of an RC or UC flow with an open
  message, or a message that a sender starts in order while its last is open,
  breaks the transport; the open message's length can then be wrong without
  ``length_invalid``, and the record carries the completion's byte count
  beside it.

* An early LAST with immediate beyond the recorded LAST is not counted and
  loses its immediate. Its completion is ``UNMATCHED``, and the loss shows as
  ``reasm_lost`` when the packet is passed over.

Every case that the flow model found is written down as a sequence in
tests/cases/ (``model_*.txt``). The three newest led to the rule on early
MIDDLE packets in step 2, to step 5, and to the last limit above.

Completions
~~~~~~~~~~~

A completion that hits a flow with an immediate pending and an equal 32-bit
immediate raises ``MATCH`` (the completion opcode, 1 or 2, is not compared with
the message type) with the pending length and the completion's byte count,
flag ``length_invalid`` = ``pend_invalid``, and clears the pending immediate
and the offset. Any other completion raises ``UNMATCHED`` and changes nothing.
In the ECO design a ``MATCH`` of an RDMA WRITE completion whose counts differ
leaves the slice as ``LENGTH_MISMATCH`` (section "Length check").

The matching window of a message with immediate therefore runs from its close
to its completion, to the first counted packet of the flow's next message, or
to the next datagram with immediate, whichever comes first. One pending
immediate per flow is the requirement's context, so a hot queue pair is
matched only when each completion arrives before the next message's first
packet.

Evictions and errors
~~~~~~~~~~~~~~~~~~~~

``EVICT`` reports the evicted flow's address, QP and expected PSN. Its pending
immediate and open message are lost with it, and the record carries no flag
for them. A double-bit error invalidates its way, sets that way's bit in the
record's double-bit field, and raises ``ECC`` when the operation has no code
of its own. A packet whose flow was in
a way invalidated in this operation misses and allocates.

Length check
------------

The ECO design (release 1.0) adds one check to the slice: the byte count of a
completion of an RDMA WRITE with immediate is compared with the length that the
slice reassembled for the message it matches. The frozen design has no such
check and raises ``MATCH`` for these completions whatever their counts.

Only a completion with opcode 1 is checked (descriptor bits [97:90] = 0x01
with kind bit [162] set). When it matches its pending message and its byte
count (body [47:16]) differs from the reassembled length (body [79:48]), the
record gets code 0xA, ``LENGTH_MISMATCH``, in place of ``MATCH``. The
operation still raises one record, and every other field is exactly what the
``MATCH`` would have carried: both lengths, immediate[15:0], the flags, the
double-bit ways, the way, the bucket and the QP. Equal counts raise ``MATCH``
as before. For example, a WRITE with immediate of 4,096 bytes whose completion
reports 4,000 bytes raises ``LENGTH_MISMATCH`` with 4,096 in body [79:48] and
4,000 in body [47:16].

A completion with opcode 2 (a SEND with immediate over RC or UC, or a UD SEND
with immediate) is not checked and raises ``MATCH`` exactly as before. The
check is asked for writes only. For a UD SEND it could not work anyway,
because the receive completion counts the 40-byte GRH in its byte count, so
that count never equals the payload that the slice reassembles. The
completion of an RC or UC SEND is left as it was so that the interface changes
only where the check was asked for.

When the ``MATCH`` carries ``length_invalid``, the check is not made and
``MATCH`` goes out with the flag, as before. The reassembled length is then
known to miss the bytes of early packets, so a difference says nothing new,
and the flag already reports it.

``LENGTH_MISMATCH`` is an event like any other. ``SLICE_EVENTS`` counts it,
and it takes and returns an event credit as ``MATCH`` does. The top carries
slice records unchanged apart from the slice number, so its RTL does not
change, and the code arrives at ``evt_tdata[127:124]``.

The check works on the slice's registered record, between the event register
``evt_record`` and the ``evt_data`` port, so that it adds no logic to the
update cycle's critical paths and the event latency stays the same. The module
``qpc_length_check`` holds one flop, ``record_write``, which is loaded beside
the event register on the same gated clock and with the same synchronous
reset. It holds whether the operation was a completion with opcode 1. The code
bits ``evt_data[125:122]`` are ``LENGTH_MISMATCH`` when ``record_write`` is
set, the registered code is ``MATCH``, ``length_invalid`` (record bit [110]) is
clear and record bits [79:48] differ from bits [47:16]. Otherwise they are the
registered code. Bits [121:0] pass unchanged. The code bits therefore leave the
slice through the check's logic (a 32-bit comparison and a 4-bit multiplexer)
after the event register, while every other output bit of the slice comes
straight from a register.

The check is made as an ECO on the frozen routed slice (``make eco``). The
change to the RTL and the benches is a patch that make applies to a copy of
the sources. Synthesis of the check alone, at its cut points in the routed
netlist, gives 56 cells: a 32-bit comparison, the opcode decode, the flop and
the code's multiplexer. The ECO script puts them into free sites next to the
pins they join, with every frozen cell locked in place, adds a small buffer at
each of the nine descriptor flops that it taps so that the update cycle's
critical nets gain almost no wire, and routes again only the nets whose pins
changed. The code bits still leave through the hold buffers that the frozen
slice put before its ports. Outline, pins and the abstract view stay as they
were, so the frozen top holds the ECO slice as it is.

The ECO takes new cells rather than metal-only spares because the frozen
slice was built without spare cells, and the check needs a flop and about 55
gates, more than a scatter of spares near the event register would give. A
metal-only version would need spare flops and gates placed at the
floorplan (for example a few dozen NAND, NOR, XNOR and inverter cells and
two flops in the free sites around the event register and the descriptor
register, inputs tied), so that only the wires change. The flop that the ECO
adds is not on a scan chain, since the chains are stitched at placement and
stay as they were.

Event merge and FIFO
--------------------

The top keeps four record entries for each slice and takes the slices
round-robin, one record a cycle. The FIFO holds 512 records in four 256x64
macros as 256 rows of two records, with record-granular read and write
pointers. Rows are written on even cycles and read on odd ones. A record that
has no partner yet is written into its half row alone, since each pair of
macros has its own enables. A flop stage passes records straight through only
while the FIFO and its staging are empty, so records keep their order. The
FIFO words carry no code: SEC-DED applies to the flow table.

Clocks, resets and scan
-----------------------

``clk`` and ``ring_clk`` each have one tree per level. Every slice port is
launched and captured by a flop, and both slice interfaces use credits, so no
combinational path crosses the slice boundary. In the ECO design the code bits
of ``evt_data`` pass through the length check's logic after their flops, and
still no path runs from a slice input to an output. Clock gates sit on the
loop's pipeline registers, the descriptor queue entries and the configuration
registers. Every gate's enable includes its domain's reset, so a synchronous
reset reaches the registers behind it. Clock gates, synchronizers and memories
are instantiated through wrappers (``qpc_clock_gate``, ``qpc_sync``,
``sram_256x64``, ``sram_256x128``).

Each ring node crosses into the core domain through one request and
acknowledge handshake with two-flop synchronizers, holding the data stable
while the request is pending. The core-side responder is cleared by the
handshake and by the synchronized ring reset, not by the core reset. While the
core is in reset or clearing its table, it answers every request itself with
status 2.

Scan uses flops with synchronous reset, swapped to scan flops after the
floorplan, with each chain on one clock. A slice has four chains (three on
``clk``, one on ``ring_clk``), and the top four of its own. Clock gates take
``scan_en`` on their test enable. No chain ends on a synchronizer's first
stage. The reset synchronizers and the ready and valid flops of the top's
packet, completion and event ports clear asynchronously, so they stay plain
flops off the chains.

Sizes
-----

Cells are counted as placed: every standard-cell instance of the placed
database except taps, end caps and the memories, so scan flops, port buffers
and repair buffers count. The slice descriptor queue depth ``DESC_DEPTH`` moves
the slice's size most. The first placement of the slice (ideal clocks, SS)
gave these figures.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Cells as placed
     - Utilization
     - Setup WNS
   * - 4
     - 18,611
     - 52.6%
     - 0 ps
   * - 8
     - 19,621
     - 53.9%
     - 0 ps

``DESC_DEPTH`` is therefore 8, the depth within the accepted 3 to 8 that comes
nearest the planned 24,000 cells. It also gives the slice its full issue rate
with room beyond the 7-cycle credit loop. The slice's planned size is
corrected to about 19,600 cells; the logic is not padded to reach 24,000.

The top's own logic came out at 22,926 cells as placed and 22,879 after
synthesis (the first routed top), against 16,000 planned. The ICRC engine and
header extractor take about 5,700 cells, the event merge's sixteen record
entries and the dispatcher's registered descriptors most of the rest, and
about 5,700 inverters sit behind scan flops, whose only output is inverted.
The top's planned size is therefore corrected to 23,000 cells, under the
locked ceiling of 32,000.

Outlines
~~~~~~~~

The slice's outline is set for 54% utilization as routed, counting cells,
taps and memories over the outline. The first routed slice, at 180.04 x
119.88 um (21,583 um2), held 11,935 um2: the eight memories' 8,427 um2 and
3,508 um2 of cells and taps after scan, clock tree and repair. That is 55.3%.
The same contents need 11,935 / 0.54 = 22,102 um2 or more, which at height to
width 1:1.5 is 121.4 x 182.1 um. On the grid of 0.054 um sites and 0.27 um
rows, 450 rows by 3380 sites give 121.50 x 182.52 um (22,176 um2), 53.8% with
those contents. Routed in it, the slice came to 53.9% (run record "RTL freeze
and sign-off from a clean checkout"), with 0.1% left for the
cells that a late change adds. The outline is frozen with the RTL, so the
slice's sign-off figure ``die_area_um2`` is 22,176 um2 from here on.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Ratio
   * - ``qpc_slice``
     - 182.52 x 121.50 um
     - 22,176 um2
     - 1:1.502, height to width
   * - ``qpc_top``
     - 405.00 x 311.31 um
     - 126,081 um2
     - 1.301:1, width to height

The top grows with it. Its width is two slices, the 11.976 um gap between them
(the slice width plus 12 um, rounded down to the slices' 0.048 um pin pitch),
and 28 um at the east end for the 25 um keep-out. Its height is two slices
and the 68.31 um spine.

Speed grade
-----------

The 1.2 GHz speed grade is the released function, the frozen RTL with the
length check, built again for a core clock of 833.333 ps at SS, 0.63 V,
100 C. Its levels are ``qpc_slice_1200`` and ``qpc_top_1200``. They keep the
released names, ports, clocks, modes, outlines, the slice's pin positions and
the top's floorplan, so the grade's slice takes the released slice's four
places as it is. Every other target in "Targets" holds unchanged, the top's
port delays among them, since they are fixed times at the chip's edge.

The budgets that follow from the shorter cycle are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (941.176 ps)
     - Speed grade (833.333 ps)
   * - Slice ports on ``clk`` (input and output, max)
     - 300 ps
     - 300 ps
   * - Slice ports on ``clk`` (min)
     - 0 ps in, -40 ps out
     - 20 ps in (descriptors, event credit; also in shift mode), 0 ps
       (``rst_n``, scan), -20 ps out
   * - Slice's own part of a port path at SS
     - 613 ps
     - 505 ps
   * - Ring ports (max; min 0 ps in, -40 ps out, grade -20 ps out)
     - 2,750 ps
     - 2,750 ps
   * - Bound from ``ring_rst_n`` into ``clk``
     - 3,691.176 ps
     - 3,583.333 ps
   * - Scan ports on ``clk`` (half the period)
     - 470.588 ps
     - 416.667 ps
   * - Paths between ``clk`` and ``ring_clk``
     - 941.176 ps
     - 833.333 ps
   * - Top logic behind the packet, completion and event ports
     - 533, 443 and 488 ps
     - 425, 335 and 380 ps

The slice's port budgets come from the route between the top's registers and
the slice pins, as in "Port budgets" of the integration notes, and that route
does not depend on the period. The farthest pin still needs 268 ps at SS with
its repeaters and the top's clock to output, and 300 ps with the skew, so the
budgets stay. What changes is the time that each side keeps for itself, 833.333
- 28 - 300 = 505 ps. The ring clock is unchanged, so the ring budgets are too.
The reset of the ring still may arrive as late as its ring budget and then
needs one core period, hence 2,750 + 833.333 ps.

The grade's minimum budgets come from the top as built rather than from a
top register placed at the pin. Timed with the slices' views at FF, release
1.1's top delivered descriptors and the event credit to every slice at
least 49 ps after the slice needed them, and took the slice's events,
credits and ring data at least 71 ps after its own registers needed them. The grade moves 20 ps of that into the slice's
budgets, so the top must deliver descriptors and the event credit no earlier
than 20 ps after the slice registers' mean clock, and must need the slice's
events, credits and ring data for no longer than 20 ps after it. The top's
sign-off checks both at every slice pin.

Throughput and latency count in cycles, so the event latency stays at 16
cycles and the hot queue pair gains with the clock. The run record "Speed
grade at 1.2 GHz" gives the reading of release 1.0 at this period and the
closure.
