Interface
=========

This document gives everything that is seen at the ports and registers of
``qpc_top`` and ``qpc_slice``. The testbench is written from it, so every
field, code and ordering rule that a check needs is stated here once. The
per-flow machine that decides which event an operation raises is in the
specification, section "Per-flow machine".

Bit 0 is the least significant bit everywhere. Multi-byte fields of a frame
are in network order (most significant byte first) unless a field says
otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0625 GHz (941.176 ps)
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - Ring reset, active low
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode

At ``qpc_top`` both resets are asynchronous inputs. Each is synchronized
(asynchronous assertion, synchronous release, two flops) and then passes two
register stages in its own domain. The first stage feeds the slices' registers
directly and the second the top logic, so a slice enters and leaves each reset
one cycle before the top logic. The core synchronizer's output also clears
``pkt_tready``, ``cpl_ready`` and ``evt_tvalid`` at once as ``rst_n`` asserts,
so these three are low at every ``clk`` edge at which ``rst_n`` is low. At
``qpc_slice`` the two reset ports are therefore synchronous resets of their
own domains.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - Clears the core domain: ingress, dispatcher, descriptor queues, loops,
       event merge and FIFO, counters and configuration registers. Each slice
       then clears its table (256 cycles) and only then returns its
       descriptor credits. ``pkt_tready`` and ``cpl_ready`` stay low until
       every slice has returned its credits. The ring side keeps running, and
       an access that reaches a node while its core is in reset or clearing is
       answered with status 2 (core in reset). The top's node answers status 2
       until every slice has returned its credits.
   * - ``ring_rst_n`` alone
     - 8 cycles of ``ring_clk``
     - Clears the ring side of every node and the core-side responder of the
       ring handshake. A frame on the ring is lost. Configuration registers,
       counters and the tables keep their contents, and traffic goes on.
   * - Both
     - Both lengths
     - Every register is cleared, as for each reset alone.

The minimum lengths cover the synchronizers (two flops), the two distribution
stages, and the ring handshake, whose core-side responder is cleared through a
two-flop synchronizer of ``ring_rst_n`` in the core domain. After the release
of ``rst_n`` the ingress drops beats up to and including the first beat with
``pkt_tlast`` = 1, so a frame cut by the reset is never parsed from its middle.

``qpc_top`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pkt_tdata``
     - 256
     - in
     - Packet beat. Byte *k* of the beat is ``pkt_tdata[8k+7:8k]``, and byte 0
       is the first on the wire.
   * - ``pkt_tkeep``
     - 32
     - in
     - Byte enables. All ones on every beat but the last, whose enables are
       contiguous from byte 0.
   * - ``pkt_tlast``
     - 1
     - in
     - Last beat of a frame
   * - ``pkt_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``pkt_tready``
     - 1
     - out
     - AXI4-Stream ready
   * - ``cpl_data``
     - 128
     - in
     - Receive completion record (see below)
   * - ``cpl_valid``
     - 1
     - in
     - Completion valid
   * - ``cpl_ready``
     - 1
     - out
     - Completion ready; a record is taken in a cycle with both high
   * - ``evt_tdata``
     - 128
     - out
     - Event record (see below)
   * - ``evt_tvalid``
     - 1
     - out
     - AXI4-Stream valid
   * - ``evt_tready``
     - 1
     - in
     - AXI4-Stream ready
   * - ``ring_in_data``
     - 8
     - in
     - Register ring byte, from the ring master
   * - ``ring_in_valid``
     - 1
     - in
     - Register ring byte valid
   * - ``ring_out_data``
     - 8
     - out
     - Register ring byte, back to the ring master
   * - ``ring_out_valid``
     - 1
     - out
     - Register ring byte valid
   * - ``scan_in``
     - 20
     - in
     - Scan chain inputs (chains 0 to 3 of each slice, then four of the top)
   * - ``scan_out``
     - 20
     - out
     - Scan chain outputs

The handshakes follow AXI4-Stream rules: once valid is high it stays high, with
its data unchanged, until ready is high in the same cycle. Ready may depend on
nothing but internal state. Every output is driven from a flop. While every
slice has descriptor credits, the ingress takes a beat in every cycle within a
frame and a minimum-size frame every three cycles, and the completion port
takes at least two records in every three cycles.

``qpc_slice`` ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``op_data``
     - 163
     - in
     - Descriptor (see below)
   * - ``op_valid``
     - 1
     - in
     - A descriptor is delivered in this cycle
   * - ``op_credit``
     - 1
     - out
     - One descriptor credit returned in this cycle
   * - ``evt_data``
     - 126
     - out
     - Event record without its slice field
   * - ``evt_valid``
     - 1
     - out
     - A record is delivered in this cycle
   * - ``evt_credit``
     - 1
     - in
     - One event credit returned in this cycle
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - Ring from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - Ring to the next node
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

Both slice interfaces are credit based, and every port is launched and
captured by a flop at both ends. The slice holds ``DESC_DEPTH`` descriptor
entries (parameter ``DESC_DEPTH``, 8 in this design). The slice counts the
credits it owes and returns them on ``op_credit`` at most one a cycle: one for
each entry when its table clear ends, and one each time an entry is issued. A
credit owed for an issue during the first burst is therefore returned after
it, never lost. The top may send a descriptor only while it holds a credit. The top
holds four event entries for each slice. The slice starts with four event
credits after reset, uses one for each record it sends, and gets one back
through ``evt_credit`` each time the top takes a record out of that slice's
entries. A slice issues an operation only when it holds a free event credit for
the record that the operation may raise.

The slice's ``evt_data`` is the record below with bits [123:122] (the slice
number) left out, so ``evt_data[125:122]`` is the code and
``evt_data[121:0]`` is record bits [121:0]. The top inserts the slice number.
In the ECO design (release 1.0) the code bits pass through the length check's
logic after the event register (specification, section "Length check"). Every
other output bit of the slice comes straight from a flop.

Packet frames
-------------

A frame is an Ethernet frame without FCS: destination and source MAC, an
optional 802.1Q tag (EtherType 0x8100), EtherType 0x0800, then IPv4. The
ingress accepts a frame as RoCEv2 when all of these hold:

* IPv4 version 4 with IHL 5 (no options), protocol 17
* not a fragment (MF = 0 and fragment offset 0)
* UDP destination port 4791
* BTH transport version 0
* the frame reaches the end of its BTH

Any other frame is counted in ``TOP_NON_ROCE`` and dropped. A RoCEv2 frame is
malformed, counted in ``TOP_MALFORMED`` and dropped, when the IPv4 total length
is less than 20 + 8 + 12 + its extension headers + pad + 4, or when the
IPv4 total length reaches past the frame's last byte. A malformed frame raises
no event. The checks above and the opcode are read from the frame's bytes
whatever its total length, and a frame that fails them is never malformed.

The opcodes below are handled. Their extension headers follow the BTH in the
order given.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Headers after BTH
     - Class
   * - 0x00, 0x20
     - SEND FIRST
     - none
     - request, first
   * - 0x01, 0x21
     - SEND MIDDLE
     - none
     - request, middle
   * - 0x02, 0x22
     - SEND LAST
     - none
     - request, last
   * - 0x03, 0x23
     - SEND LAST with immediate
     - ImmDt
     - request, last, immediate
   * - 0x04, 0x24
     - SEND ONLY
     - none
     - request, only
   * - 0x05, 0x25
     - SEND ONLY with immediate
     - ImmDt
     - request, only, immediate
   * - 0x06, 0x26
     - RDMA WRITE FIRST
     - RETH
     - request, first
   * - 0x07, 0x27
     - RDMA WRITE MIDDLE
     - none
     - request, middle
   * - 0x08, 0x28
     - RDMA WRITE LAST
     - none
     - request, last
   * - 0x09, 0x29
     - RDMA WRITE LAST with immediate
     - ImmDt
     - request, last, immediate
   * - 0x0A, 0x2A
     - RDMA WRITE ONLY
     - RETH
     - request, only
   * - 0x0B, 0x2B
     - RDMA WRITE ONLY with immediate
     - RETH, ImmDt
     - request, only, immediate
   * - 0x0C
     - RDMA READ request
     - RETH
     - read
   * - 0x0D to 0x12
     - READ responses, ACK, ATOMIC ACK
     - AETH (and AtomicAckETH); READ Response Middle has none, but 4 bytes
       are taken for it too
     - response
   * - 0x13, 0x14
     - CmpSwap, FetchAdd
     - AtomicETH (28 bytes)
     - request, only, no payload
   * - 0x64
     - UD SEND ONLY
     - DETH
     - datagram
   * - 0x65
     - UD SEND ONLY with immediate
     - DETH, ImmDt
     - datagram, immediate

Every other opcode is counted in ``TOP_NON_ROCE`` and dropped. The opcodes from
0x00 to 0x1F are RC, those from 0x20 to 0x3F are UC. The payload length of a
packet is the IPv4 total length less 20, 8, 12, its extension headers, the pad
count of the BTH and the 4 bytes of ICRC.

ICRC
~~~~

The ICRC is CRC-32 with the IEEE 802.3 polynomial (0x04C11DB7, reflected, seed
0xFFFFFFFF, result inverted), taken over 8 bytes of 0xFF followed by the IPv4
header, the UDP header, the BTH and everything after it up to the ICRC. Before
the CRC these bytes are replaced by 0xFF: the IPv4 type of service, time to
live and header checksum, the UDP checksum, and BTH byte 4 (FECN, BECN and the
reserved bits). The ICRC occupies the last 4 bytes covered by the IPv4 total
length and is sent least significant byte first, as an Ethernet FCS is. Bytes
after the IPv4 total length (Ethernet padding of short frames) are not
covered. A frame whose ICRC differs is still dispatched, with its ICRC flag
clear. Its slice raises ``ICRC_FAIL`` and changes no flow state.

Completion record
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:96]
     - Local IPv4 address (the destination address of the flow's packets)
   * - [95:72]
     - Queue pair number (the destination QP of the flow's packets)
   * - [71:40]
     - Byte count
   * - [39:8]
     - Immediate data
   * - [7:4]
     - Opcode: 1 receive of an RDMA WRITE with immediate, 2 receive of a SEND
       with immediate (RC, UC or UD); other values have no immediate
   * - [3:0]
     - Status, 0 for success

Completions with opcode 1 or 2 and status 0 are dispatched to the flow's
slice. Others are counted in ``TOP_CPL_DROPPED`` and go no further.

Flow hash
---------

The key is {destination IPv4 address, destination QP}, 56 bits. Let *q* be the
46-bit quotient {address[31:0], QP[23:10]} and

    *h* = *q*\[9:0] ^ *q*\[19:10] ^ *q*\[29:20] ^ *q*\[39:30] ^ {4'b0, *q*\[45:40]}

The index is QP[9:0] ^ *h*. Index bits [9:8] select the slice and bits [7:0]
the bucket. Completions use {local address, QP} in the same way.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [162]
     - Kind: 0 packet, 1 completion
   * - [161:154]
     - Bucket
   * - [153:122]
     - Destination IPv4 address (packet) or local address (completion)
   * - [121:98]
     - QP
   * - [97:90]
     - BTH opcode (packet) or {4'b0, completion opcode} (completion)
   * - [89:66]
     - PSN (packet), zero for a completion
   * - [65:34]
     - Payload length (packet), response count (READ request), or byte count
       (completion)
   * - [33:2]
     - Immediate data, zero where the packet or completion has none
   * - [1]
     - Immediate present
   * - [0]
     - ICRC good (packet), 1 for a completion

The response count of a READ request is the RETH DMA length divided by the
path MTU and rounded up, and 1 for a length of 0. The path MTU is set in
``TOP_CONTROL``.

Event record
------------

Every event leaves as one 128-bit beat on ``evt_tdata``.

.. list-table:: Common fields
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - Code
   * - [123:122]
     - Slice
   * - [121:120]
     - Way
   * - [119:112]
     - Bucket
   * - [111]
     - Flag ``reasm_lost``: packets of a later message that were not counted
       were passed over by this operation
   * - [110]
     - Flag ``length_invalid``: the reported length misses the bytes of early
       packets that could not be counted
   * - [109]
     - Flag ``open_dropped``: a ``GAP`` dropped an open message
   * - [108]
     - Reserved, 0
   * - [107:104]
     - Ways whose tag or context word held a double-bit error in this
       operation (bit *w* for way *w*)
   * - [103:80]
     - QP
   * - [79:0]
     - Body, by code

.. list-table:: Codes and bodies
   :header-rows: 1

   * - Code
     - Name
     - Body [79:0]
   * - 0x1
     - ``MATCH``
     - [79:48] reassembled length, [47:16] completion byte count,
       [15:0] immediate[15:0]
   * - 0x2
     - ``UNMATCHED``
     - [79:48] completion immediate, [47:16] completion byte count
   * - 0x3
     - ``OVERRUN``
     - [79:48] immediate of the released message, [47:16] its length
   * - 0x4
     - ``GAP``
     - [79:56] first missing PSN, [55:32] PSN of the packet, [31:8] number of
       missing PSNs
   * - 0x5
     - ``DUPLICATE``
     - [79:56] PSN, [55:48] opcode
   * - 0x6
     - ``ICRC_FAIL``
     - [79:56] PSN, [55:48] opcode
   * - 0x7
     - ``EVICT``
     - [79:48] evicted flow's address, [47:24] its expected PSN; the QP field
       is the evicted flow's
   * - 0x8
     - ``ECC``
     - none: only the double-bit ways are reported
   * - 0x9
     - ``REASM``
     - none: only the flags are reported
   * - 0xA
     - ``LENGTH_MISMATCH``
     - [79:48] reassembled length, [47:16] completion byte count,
       [15:0] immediate[15:0], as for ``MATCH``. Raised in place of ``MATCH``
       by the ECO design (release 1.0) for a completion of an RDMA WRITE with
       immediate whose two counts differ (specification, section "Length
       check")
   * - 0xB to 0xF
     - spare
     - kept free

Body bits that a code does not name are zero. An operation raises at most one
record. When it has no code of its own but its flags or double-bit ways are
not all zero, it raises ``ECC`` if any double-bit way is set, else ``REASM``.

Records leave in the order in which each slice raised them. Between slices the
merge takes the slices round-robin, one record a cycle, so records of different
slices may leave in any order.

Register ring
-------------

The ring is byte serial on ``ring_clk``. A frame is 8 consecutive bytes with
``ring_in_valid`` high, and a frame starts on the first valid byte after a
cycle with valid low or after the eighth byte of the previous frame.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Hop count
   * - 1
     - Command: bit 0 is 1 for a write, bit 7 is 1 once a node has answered
   * - 2
     - Register address
   * - 3
     - Status, written by the answering node: 0 done, 1 no such register,
       2 core in reset
   * - 4 to 7
     - Data, least significant byte first

The nodes lie in ring order: the top (hop 0), slice 0 (hop 1), slice 1, 2 and
3 (hops 2 to 4). A node that receives a frame with command bit 7 clear and hop
count 0 answers it. It takes the whole frame, performs the access in the core
domain, and sends the frame on with bit 7 set, the status, and the read data
(or the written data) and its hop count still 0. A write answer carries the
written data whatever its status; a read answer carries data only with status
0, and 0 otherwise. Command bits [6:1] are returned as they came. Any other
frame leaves the node with its hop count decremented by one, one cycle after
it arrived, except a frame that arrives answered with hop count 0, which leaves
two cycles after it arrived (bit 7 lies in its second byte). An answer from
node *k* therefore returns to the master with hop count *k* - 4 modulo 256. A
frame cut short is abandoned by the node it addresses and passed on as it is
by the others. A frame cut before its command byte is abandoned by a node that
it reaches with hop count 0. The ring master sends one frame at a time and
waits for its return before the next. A node holds a frame from its first byte
until its answer has been sent and the handshake has returned to idle, and
drops any frame, passing or addressed, that arrives in that time.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``TOP_CONTROL``
     - RW
     - [2:0] path MTU code: 0 256 bytes, 1 512, 2 1024 (reset), 3 2048,
       4 4096; codes 5 to 7 read as written and act as 4096
   * - 0x01
     - ``TOP_PACKETS``
     - RO
     - RoCEv2 packets dispatched
   * - 0x02
     - ``TOP_NON_ROCE``
     - RO
     - Frames dropped as not RoCEv2 or with an unhandled opcode
   * - 0x03
     - ``TOP_MALFORMED``
     - RO
     - Malformed frames dropped
   * - 0x04
     - ``TOP_ICRC_FAIL``
     - RO
     - Packets dispatched with a bad ICRC
   * - 0x05
     - ``TOP_COMPLETIONS``
     - RO
     - Completions dispatched
   * - 0x06
     - ``TOP_CPL_DROPPED``
     - RO
     - Completions dropped by opcode or status
   * - 0x07
     - ``TOP_EVENTS``
     - RO
     - Event records sent on ``evt_tdata``

Slice registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``SLICE_INJECT``
     - RW
     - Error injection: [0] armed, [3:1] target (0 to 3 tag way, 4 to 7
       context way), [4] flip a second bit, [14:8] first bit, [22:16] second
       bit. With both bit numbers equal, that bit is flipped once. Bit numbers
       count in the stored word, 0 to 63 or 0 to 127.
       The next write to the target macro flips the chosen bits, and [0] then
       clears. A bit number beyond the word flips nothing.
   * - 0x01
     - ``SLICE_PACKETS``
     - RO
     - Packet operations
   * - 0x02
     - ``SLICE_COMPLETIONS``
     - RO
     - Completion operations
   * - 0x03
     - ``SLICE_CORRECTED``
     - RO
     - Words corrected (single-bit errors), counted per word
   * - 0x04
     - ``SLICE_UNCORRECTED``
     - RO
     - Words with a double-bit error
   * - 0x05
     - ``SLICE_UNTRACKED``
     - RO
     - Responses and datagrams counted without PSN tracking
   * - 0x06
     - ``SLICE_EVENTS``
     - RO
     - Event records raised

Counters are 32 bits, wrap, and are cleared by ``rst_n``. Bits outside the
listed fields read as 0, and writing them has no effect. A write to a
read-only register is answered with status 0 and changes nothing. Any address
not listed is answered with status 1 and read data 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A packet descriptor and a completion descriptor for one slice in one
       cycle
     - The packet goes first; the completion waits at least one cycle.
   * - Packet and completion descriptors for different slices in one cycle
     - Both are sent in that cycle.
   * - Two operations on one bucket back to back
     - The second sees every way that the first wrote, through the bypass, so
       the outcome equals that of the operations taken one at a time in issue
       order.
   * - Operations in one slice
     - Issued in arrival order; a slice never reorders its descriptors.
   * - A ring read and a counter update in the same cycle
     - The read returns the value before the update.
   * - A ring write of ``SLICE_INJECT`` and a table write in the same cycle
     - The write is not affected; the injection applies from the next write.
   * - Records from several slices in one cycle
     - Taken round-robin; the order between slices is free.
   * - ``rst_n`` asserted during a ring access
     - The access is answered with status 2 if the core-side request is seen
       while the core is in reset or clearing; an access that the core has
       already answered completes with status 0 and its data. No access ends
       with status 0 and data that the reset cleared.
   * - ``ring_rst_n`` asserted during a ring access
     - The frame is lost. The core side finishes any register write that it
       had already taken.
   * - A frame that starts in the ``ring_clk`` cycle in which ``ring_rst_n``
       rises
     - At ``qpc_top``, a frame whose first byte is sampled at the first
       ``ring_clk`` edge that sees ``ring_rst_n`` high is lost, and one that
       starts a cycle later is answered. At ``qpc_slice``, whose
       ``ring_rst_n`` is synchronous, a frame whose first byte is sampled with
       ``ring_rst_n`` high is answered.
   * - ``rst_n`` asserted during a packet or completion transfer
     - The transfer is lost. Ready falls with the reset and rises only when
       the tables are clear.
