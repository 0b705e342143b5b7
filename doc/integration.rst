Integration notes
=================

``qpc_top`` reaches chip integration as one hardened block that holds four
placements of the hardened slice ``qpc_slice`` (``u_slice0`` to ``u_slice3``).
The slice is built once, and the top takes it as a black box with its own
LEF and Liberty views. Ports, records and registers are defined in the
interface document, and the reasons behind the sizes are in the
specification, section "Outlines".

There are two designs. The frozen design is the one that passed sign-off at
the RTL freeze (run record "RTL freeze and sign-off from a clean checkout").
The ECO design is the frozen slice with one late change made on its routed
database, placed in the frozen top. The last section says what differs.

Floorplan of the top
--------------------

The die is 405.00 x 311.31 um. The slices stand in two rows of two, with the
68.31 um spine between the rows. The spine holds the dispatcher, the event
merge and, at its east end, the four event memories. The strip west of the
south row holds the ingress. Each row steps by the slice width and the
11.976 um gap, which is the planned 12 um rounded down to the slices' 0.048 um
pin pitch. The north row is flush with the west edge and the south row with
the east edge, which leaves 27.98 um at the east end of the north row for the
keep-out.

Every slice turns its pin edge toward the spine. The slice has all of its
pins on its south edge, so the north row stands upright (R0) and the south row
is mirrored about the x axis (MX). The origins below follow from the outlines
in the specification, section "Outlines".

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Origin (um)
     - Pin edge faces
   * - ``u_slice0``
     - north, west
     - R0
     - 0.000, 189.810
     - the spine, below it
   * - ``u_slice1``
     - north, east
     - R0
     - 194.496, 189.810
     - the spine, below it
   * - ``u_slice2``
     - south, west
     - MX
     - 27.984, 0.000
     - the spine, above it
   * - ``u_slice3``
     - south, east
     - MX
     - 222.480, 0.000
     - the spine, above it

The slice's 324 pins sit on M5 at a 0.096 um pitch along its south edge. The
top's width is chosen so that the east-flush south row puts them on the top's
M5 tracks. Rows of the top stop 1 um short of every slice, and so do the
top's own pin regions, since a top wire that leaves a pin beside a slice
would otherwise come closer to its obstructions than the spacing rules allow
(run record "Top routing at the slice pin edges").

The slice's LEF closes M1 to M6 over its whole outline, cut back exactly to
the outline. The top routes signals on M2 to M7, so it crosses a slice on M7
alone. The slice's layout reaches past its outline in a few places: its
supply rails by 9 nm (M1, M2, V0 and V1) and the via stacks of its supply grid
by up to 23 nm (M3 17 nm, M4 12 nm, M5 23 nm). The LEF carries each of these
shapes as an obstruction on its layer, taken from the slice's GDS when the
LEF is written, so a router that keeps the spacing rules from obstructions
keeps them from the slice's metal too. The top's rows stop 1 um short of
every slice, which keeps the top's cells clear of the slice's device layers,
which reach up to 23 nm past the outline and are not in the LEF.

The top's ports lie on three edges. Packets enter on the west edge of the
strip, completions on the west edge of the spine, and events leave on the
east edge below the event memories. The ring, scan and reset ports sit on the
south edge of the strip, and the two clocks enter at the mouth of the channel
between the south slices, together with the scan ports of ``u_slice1`` and
``u_slice3``, whose half-period budgets the strip is too far away for.

Keep-out
~~~~~~~~

A 25 x 25 um keep-out in the north-east corner (x from 380.00 um, y from
286.31 um) is left for the monitor, which has its own supply. It carries a
hard placement blockage and an obstruction on every routing layer, rows end
at it, and the power straps are cut by it. No supply bump lies over it. The
target check of ``make signoff`` found it closed on every layer (run
``freeze``, README, section "Targets and results").

Clocks and resets of the slice
------------------------------

The slice has one clock tree for each of its clocks, and its Liberty views
carry the routed slice's clock latency, so the top's tree balances against
it. Every slice port is launched and captured by a flop, and both of its
interfaces use credits, so no combinational path crosses the slice boundary
(specification, section "Clocks, resets and scan").

.. list-table::
   :header-rows: 1

   * - Item
     - Functional mode
     - Shift mode
   * - ``clk``
     - 941.176 ps (1.0625 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
   * - ``scan_en``
     - held at 0
     - held at 1
   * - Uncertainty
     - setup 28 ps, hold 8 ps
     - setup 28 ps, hold 8 ps
   * - Derates
     - 0.95 early and 1.05 late, memories 0.90 and 1.10
     - as functional
   * - Between the clocks
     - at most 941.176 ps, no hold check
     - at most 10 ns, no hold check

``scan_en`` is a constant in each mode, so its own transitions are not timed.
The memories have a typical view only, which is why they carry the wider
derate.

The top synchronizes both of its reset ports once and then stages them in
their own domains, so at the slice the two resets are synchronous. ``rst_n``
arrives from the top's distribution register and is timed like any other
core input. ``ring_rst_n`` is timed on ``ring_clk`` and also enters the
slice's core domain through the ring node's own synchronizer, so that path is
bounded to its ring budget plus one ``clk`` period, 3,691.176 ps. The minimum
reset lengths (8 cycles of each clock) and their effects are in the interface
document, section "Clocks and resets".

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean arrival of its clock at the slice's own
registers, and each allows 30 ps of skew between the top's register and the
slice's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``op_data``, ``op_valid``, ``evt_credit``, ``rst_n``
     - ``clk``
     - 300 ps, 0 ps
     -
   * - ``op_credit``, ``evt_data``, ``evt_valid``
     - ``clk``
     -
     - 300 ps, -40 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_rst_n``
     - ``ring_clk``
     - 2,750 ps, 0 ps
     -
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 2,750 ps, -40 ps
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 470.588 ps, 0 ps
     - 470.588 ps, 0 ps
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 2,500 ps, 0 ps
     - 2,500 ps, 0 ps

In shift mode every port takes half of the 10 ns period, 5,000 ps, with 0 ps
for hold. Inputs are driven by a ``BUFx4_ASAP7_75t_R``, and the outputs carry
5 fF (``op_credit``, ``evt_data``, ``evt_valid``) or 10 fF (ring and scan).

The setup budgets come from the farthest slice pin. It lies 200 um along the
spine and 34 um across it from the dispatcher and event merge at the spine's
centre, 234 um of route. At SS that route takes 199 ps with three
``BUFx4`` repeaters, and the top's register adds 56 ps of clock to output,
268 ps in all with the 5% late derate. With the 30 ps of skew this rounds up
to 300 ps, in both directions.

The hold budgets come from the nearest slice, whose top register sits at the
pin. An input then arrives after 27 ps (clock to output at FF, with the early
derate) less the 30 ps of skew, which rounds to 0 ps. An output must outlast
the top register's hold time at FF (9 ps with derate) plus the skew, hence
-40 ps. Hold at the slice boundary is judged in the end by the flat timing
(design review, row M8).

The ring runs from one slice's register to the next slice's. The longest hop
is from ``u_slice1`` to ``u_slice2`` across the spine: 412 um, 420 ps with
repeaters and derate, and 510 ps with the register and the skew. Each slice
keeps its own part of a ring path within 5,000 - 28 - 2,750 = 2,222 ps, and
2,222 + 510 ps fits in the 2,750 ps budget, so 2,750 ps each way closes every
hop. The scan ports take half of their chain's period.

Power
-----

Both levels share the supply nets ``VDD`` and ``VSS``. In the slice, M1 and
M2 rails feed M5 straps every 2.7 um and M6 straps every 5.4 um. The slice's
supply pins are its M6 straps, whole, so the top can reach them anywhere
along their length. At the top, M7 straps of each rail run every 5.4 um over
everything and connect down to the slices' M6 pins through V6, at a wider cut
pitch (0.078 um) than the default arrays, which stand too close for the V6
spacing rules. M8 and M9 (1.6 um wide, every 5.4 um) form the mesh above, and
the top's supply pins are its M9 straps. The top's own rows are fed by M5 and
M6 straps that stop at the slices.

Each rail has a bump every 50 um, 48 a rail, with the VSS bumps set off by
half a pitch and none over the keep-out. Sign-off feeds each bump at the
24 points of the M9 straps under its 16 um pad.

The top's sign-off run takes each slice as a load of its own run's power at
its supply pins, and the slice's run gives the drop inside the slice, so we
take the sum of the two as the drop at a cell of a slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Static drop inside the slice
     - 0.5% per rail
     - 0.17% on each rail
     - ``freeze-slice-signoff``
   * - Static drop of the top, to the slice pins
     - 2.0% per rail
     - 1.23% VDD, 1.50% VSS
     - ``record-top-14``
   * - Sum at a slice cell, worst rail
     - 2.0%
     - 1.67% (VSS)
     - both of the above
   * - Power of one slice (workload, TT)
     -
     - 47.4 mW
     - ``freeze-slice-signoff``
   * - Power of the top, slices included (workload, TT)
     -
     - 216.7 mW
     - ``record-top-14``

The memories draw only what their Liberty views and the sign-off
configuration state, so the power and drop are estimates (run record "First
sign-off of the top"). The slice's M5 pitch was halved to bring its
drop under 0.5% (run record "Slice static drop in the memory channels"), and
the top's M7 to M9 pitch was halved to bring the drop at the slice pins from
3.2% to within 2.0% (run record "First sign-off of the top").

Scan chains
-----------

Scan flops are swapped in after the floorplan and stitched after placement,
and once the clock tree is built every chain is walked again leaf by leaf, so
that two neighbours on a chain share their clock path. Each chain stays on one
clock, and no chain ends on the first stage of a synchronizer. The scan flops
have only an inverted output, so the data inverts at every stage and a chain
of odd length returns its pattern inverted.

The top has 20 chains. Chain 4\ *s* + *k* enters at ``scan_in[4s+k]``, runs
through chain *k* of ``u_slice``\ *s*, and leaves at ``scan_out[4s+k]``.
Chains 16 to 19 are the top's own. The lengths are those that the layouts
recorded, and the scan shift tests pushed a pattern through every chain of
both levels (run ``freeze``, scan-shift-top and scan-shift-slice).

.. list-table::
   :header-rows: 1

   * - Top chains
     - Slice chain
     - Clock
     - Flops
   * - 0, 4, 8, 12
     - 0 of ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 1,177 each
   * - 1, 5, 9, 13
     - 1
     - ``clk``
     - 1,177 each
   * - 2, 6, 10, 14
     - 2
     - ``clk``
     - 1,180 each
   * - 3, 7, 11, 15
     - 3
     - ``ring_clk``
     - 81 each
   * - 16
     - top
     - ``clk``
     - 2,053
   * - 17
     - top
     - ``clk``
     - 2,051
   * - 18
     - top
     - ``clk``
     - 2,052
   * - 19
     - top
     - ``ring_clk``
     - 155

That makes 20,771 scan flops. The chain lengths come from the layouts' chain
records (``scan_chains.txt`` in the reports of each level's build), not from
a run record, and they change whenever a layout is stitched again.

Register ring
-------------

The ring is byte serial on ``ring_clk`` and passes the nodes in a fixed order.
The top is hop 0, and each slice answers at the hop count below. An answer from
node *k* returns to the master with hop count *k* - 4 modulo 256. The frame,
the registers and their codes are in the interface document, section
"Register ring".

.. list-table::
   :header-rows: 1

   * - Node
     - Hop count
     - Registers
   * - ``qpc_top``
     - 0
     - ``TOP_CONTROL`` to ``TOP_EVENTS`` (0x00 to 0x07)
   * - ``u_slice0``
     - 1
     - ``SLICE_INJECT`` to ``SLICE_EVENTS`` (0x00 to 0x06)
   * - ``u_slice1``
     - 2
     - as ``u_slice0``
   * - ``u_slice2``
     - 3
     - as ``u_slice0``
   * - ``u_slice3``
     - 4
     - as ``u_slice0``

Each slice keeps the ring clock domain running through a core reset and
answers status 2 while its core is in reset or clearing its table.

Timing margins
--------------

The slice meets timing at sign-off against its port budgets, and the top
with the slices as their views. Flat timing (``make flat-timing``) then reads
both levels' netlists and per-corner parasitics from the two sign-off runs,
with each slice's parasitics under its instance, and reports the worst path
inside each slice, into it (from the top, a port or another slice) and out of
it. Its timer also models gate inputs that switch together, which makes it
the stricter of the two (run record "Flat timing against the slice's own
sign-off").

.. list-table:: Frozen design, functional mode
   :header-rows: 1

   * - Check
     - Setup at SS
     - Hold at FF
   * - Slice alone
     - +31.8 ps
     - +11.4 ps
   * - Top, slices as views
     - +61.0 ps
     - +9.7 ps
   * - Flat, worst of all paths
     - +28.0 ps
     - +11.4 ps

Margins of each placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the frozen design's flat timing in functional mode, setup at
SS and hold at FF, in ps. Inside means both ends in the slice, into means
ending in it, out of means starting in it. In shift mode every path has at
least +4,502 ps of setup (the same at a slice's boundary) and the same hold
figures as below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Setup inside, into, out of
     - Hold inside, into, out of
   * - ``u_slice0`` (north, west, R0)
     - 30.9, 77.2, 119.6
     - 11.4, 33.6, 86.2
   * - ``u_slice1`` (north, east, R0)
     - 28.0, 119.1, 142.2
     - 11.4, 32.4, 96.7
   * - ``u_slice2`` (south, west, MX)
     - 28.3, 107.0, 94.8
     - 11.4, 30.4, 85.0
   * - ``u_slice3`` (south, east, MX)
     - 30.9, 119.8, 137.1
     - 11.4, 30.7, 96.5

The slice keeps its own sign-off slack as its margin for the context: no
placement gives its clock pin a slower edge or a wider window than its own
constraints do, and the differences inside the slices (28.0 to 30.9 ps) come
from the layout tool's joint-input model, not from the placement. The hold
margin is the same 11.4 ps in every placement.

Accepted limits
---------------

The per-flow machine has limits that the design reviews and the flow model
accepted (specification, section "Limits of the per-flow machine", and the
design review, rows O1, R2 to R4 and F2). Firmware that reads the records
needs to know them.

.. list-table::
   :header-rows: 1

   * - Limit
     - What the records show
     - Source
   * - One pending immediate per flow: a completion must arrive before the
       next message of its flow starts
     - The next message's first counted packet releases the pending one as
       ``OVERRUN`` with its immediate and length, and the late completion is
       ``UNMATCHED``
     - design review O1; specification, section "Completions"
   * - A message awaiting its completion and the next message share one
       length field
     - Lengths are never mixed, since the release comes first. A store of
       closed messages is not built
     - design review R2
   * - Reordering across a message boundary
     - The early packet of the later message is not counted. The record that
       passes over it carries ``reasm_lost``, and a length that misses bytes
       carries ``length_invalid``. A store of early packets is not built
     - design review R3
   * - The part of an early READ's span beyond the 31-PSN window is dropped
     - A peer whose READ span crosses the window can raise a false ``GAP``
     - design review R4
   * - An uncounted early FIRST or ONLY with immediate, an early LAST with
       immediate beyond the recorded LAST, and a replaced LAST lose their
       immediates
     - The completion is ``UNMATCHED``. The loss shows as ``reasm_lost`` when
       the packet is passed over, except for a replaced LAST, which has no
       record of its own
     - design review F2; specification, section "Limits of the per-flow
       machine"
   * - A completion whose message is no longer pending may match a later
       message of its flow with an equal immediate
     - A ``MATCH`` with the later message's length
     - specification, section "Limits of the per-flow machine"
   * - Once a flow is no longer fresh, a packet older than its allocating one
       is a ``DUPLICATE``
     - ``DUPLICATE``
     - specification, section "Limits of the per-flow machine"
   * - A datagram with immediate on the key of an RC or UC flow with an open
       message, or a message that a sender starts in order while its last is
       open, breaks the transport
     - The open message's length can be wrong without ``length_invalid``, and
       the record carries the completion's byte count beside it
     - specification, section "Limits of the per-flow machine"

Sign-off also left some things to estimates. Timing and power through the
memories rest on their typical-only views with 10% derates, the kit's DRC
deck ran on a fifth of each level's windows (a deck of our own measures
metal spacing over the whole die), and both equivalence checks compare the
functional mode alone (README, section "Targets and results", and run record
"RTL freeze and sign-off from a clean checkout", section "What was not
judged").

Hand-off set
------------

``make handoff`` copies the frozen design's files into ``build/handoff/frozen``
and ``make handoff HANDOFF=eco`` the ECO design's into ``build/handoff/eco``.
Nothing is rebuilt. A missing file stops the target, and so does a sign-off
run that did not judge the layout, GDS or views being handed off, or flat
timing reports older than the netlists and parasitics that they time. Each set
gets a ``MANIFEST`` with the size and SHA-256 of every file and a header that
names the commit, the ``make signoff`` summary and the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Files, under ``qpc_slice/`` and ``qpc_top/``
     - Source
   * - ``layout/final.odb``, ``layout/final.gds``
     - the layout flow of the level (the top's GDS with the slice merged in)
   * - ``layout/final.v``
     - the level's sign-off run
   * - ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - the level's sign-off run
   * - ``constraints/*.func.sdc``, ``*.shift.sdc``
     - the repository's constraints of the level
   * - ``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``, the same for
       ``shift``
     - the level's sign-off run
   * - ``qpc_slice/views/qpc_slice.lef``, ``qpc_slice_ss.lib``,
       ``qpc_slice_tt.lib``, ``qpc_slice_ff.lib``
     - the slice's views as the top used them
   * - ``flat/``: the summary of each mode and corner, setup at SS, hold at FF
     - the flat timing of both levels

``make handoff-check`` compares a set with the committed manifest of its
design (``handoff/frozen.manifest``, ``handoff/eco.manifest``) and fails on
any missing, extra or changed file, naming it. ``make handoff-manifest``
writes the committed manifest from the set just built, and
``make handoff-check-selftest`` sees the check fail on a damaged copy.

We made each kind of file twice from the same inputs and compared them. The
finish step of each level gave the same database, DEF, netlist and SPEF, the
GDS merge of each level and the slice's SS and FF views gave the same files,
and the flat timing gave the same reports. Two sign-off runs of the same
slice layout gave the same netlist and timing reports, and SPEF files that
differed only in their ``*DATE`` line, so the set carries each SPEF with that
line emptied and the rest unchanged. The three SPEF files of a level are the
same file, since the kit has one set of RC rules for every corner. The top's
sign-off files were not made twice. A rebuild from a clean checkout gave the
same DEF and GDS at both levels (run record "RTL freeze and sign-off from a
clean checkout"). The sign-off netlist lists the same instances and
connections as the layout flow's ``final.v``, in another order.

The ECO design
--------------

The ECO adds the length check of the specification, section "Length check",
to the slice as a change on its routed database. New cells take free sites,
every frozen cell keeps its place, and only the nets whose pins changed are
routed again. The top's layout and netlist stay those of the frozen design,
and only its GDS takes in the new slice.

For integration the slice keeps its pins, outline and LEF (``make eco``
checks that the ECO slice's LEF equals the frozen one), and every port budget
stays as above. What changes is the following.

* The code bits ``evt_data[125:122]`` leave the slice through the check's
  logic (a 32-bit comparison and a 4-bit multiplexer) after the event
  register. Every other output bit still comes straight from a flop, and no
  path runs from a slice input to an output. The code bits must still meet
  the 300 ps output budget, which the ECO slice's own sign-off judges.
* The code 0xA (``LENGTH_MISMATCH``) can appear at ``evt_tdata[127:124]``, in
  place of a ``MATCH`` for an RDMA WRITE with immediate whose counts differ.
* The slice's Liberty views change, since the code bits' arcs now carry that
  logic. The LEF does not.
* The one flop that the check adds is not on a scan chain, so the chains and
  their lengths stay those of the frozen slice.

The ECO design's figures come from its own sign-off runs, ``qpc_slice-eco``
and ``qpc_top-eco``, and from its flat timing, all from the same layouts as
the run named in the README.

.. list-table:: ECO design, functional mode
   :header-rows: 1

   * - Check
     - Setup at SS
     - Hold at FF
   * - Slice alone
     - +26.1 ps
     - +11.2 ps
   * - Top, slices as views
     - +61.0 ps
     - +9.7 ps
   * - Flat, worst of all paths
     - +20.9 ps
     - +11.1 ps

.. list-table:: ECO design, flat timing in each placement (ps)
   :header-rows: 1

   * - Instance
     - Setup inside, into, out of
     - Hold inside, into, out of
   * - ``u_slice0``
     - 26.1, 77.1, 119.7
     - 11.1, 33.6, 86.2
   * - ``u_slice1``
     - 20.9, 119.1, 142.3
     - 11.1, 32.4, 98.1
   * - ``u_slice2``
     - 21.2, 106.9, 94.9
     - 11.1, 30.4, 85.0
   * - ``u_slice3``
     - 26.1, 119.7, 137.2
     - 11.1, 30.7, 97.7

In shift mode the ECO design has at least +4,502.2 ps of setup (the same at
a slice's boundary) and +11.1 ps of hold. The code bits' new logic after
the event register shows in the paths out of each slice, which keep at least
94.9 ps of setup at SS.

The speed grade
---------------

The 1.2 GHz speed grade (``qpc_slice_1200``, ``qpc_top_1200``) is the
released function laid out again for a core clock of 833.333 ps at SS. The
slice is synthesized anew from the ECO design's sources, so the length
check's flop now sits on a scan chain, and it is placed and routed in the
released outline with the released pins (``make grade-check-pins`` holds them
to the released DEF). The top is laid out again in the released floorplan,
with the grade's slice in the same four places.

A chip team that takes the speed grade in place of release 1.0 changes the
following.

* The core clock's constraints: 833.333 ps, with the scan ports on ``clk`` at
  half of it (416.667 ps) and the bounds between ``clk`` and ``ring_clk`` at
  one period, as in ``constraints/qpc_top_1200.func.sdc``. The top's port
  budgets are unchanged in picoseconds, so the logic behind the packet,
  completion and event ports has 108 ps less than before (specification,
  section "Speed grade").
* The hand-off set: ``make handoff HANDOFF=grade`` copies it into
  ``build/handoff/grade``, with the same files as release 1.0's. For the slice
  it carries ``constraints/qpc_slice_1200.func.sdc`` and
  ``constraints/qpc_slice_1200.shift.sdc`` under the names
  ``qpc_slice.func.sdc`` and ``qpc_slice.shift.sdc``, and for the top
  ``constraints/qpc_top_1200.func.sdc`` under ``qpc_top.func.sdc`` and the
  released ``qpc_top.shift.sdc``. ``handoff/grade.manifest`` lists it.
* The slice's Liberty views, GDS and netlist, all new. The LEF is the
  released one, byte for byte.
* The scan chains: the slice's chain 1 holds one more flop, the length
  check's, so the slice's chains hold 1,177, 1,178, 1,180 and 81 flops.

The slice's port budgets stay at 300 ps, derived as in "Port budgets" above
from the route between the top's registers and the slice's pins, which does
not depend on the period. Each side keeps 833.333 - 28 - 300 = 505 ps.

From release 1.2 the grade's slice has tighter minimum budgets, 20 ps on
``op_data``, ``op_valid`` and ``evt_credit`` (in functional and shift mode)
and -20 ps on ``op_credit``, ``evt_data``, ``evt_valid`` and
``ring_out_*``, in place of 0 ps and -40 ps (specification, section "Speed
grade"). They bind the top, not the chip: the top must launch those inputs
no earlier than 20 ps after the slice registers' mean clock at FF, and must
not need those outputs held past 20 ps after it. The released top meets
both with room (at least 49 ps and 71 ps in release 1.1), and the top's
sign-off checks them at every slice pin through the slice's views, so a
chip that places the top as delivered needs nothing new. The top's own
ports keep their budgets, 0 ps at minimum, as the locked limits give them.

The grade's hold repair may use the kit's delay cells HB1xp67 to HB4xp67,
which release 1.1 kept out, so the slice's and the top's netlists contain
them. They are plain buffers with a longer delay and need nothing at
integration.

The speed grade's figures come from its own sign-off runs, ``qpc_slice_1200``
and ``qpc_top_1200``, and from its flat timing (``make grade-flat-timing``),
all on the same layouts as the run named in the README. Both levels pass the
sign-off command's release bars, as release 1.0's do. The figures below are
those of the layouts that the README names: the slice's from run
``grade-slice-12``, whose layout releases 1.3 and 1.4 keep, the top's from
run ``record-grade-top-14`` and flat timing's from run ``flat-14``.

.. list-table:: Speed grade, functional mode
   :header-rows: 1

   * - Check
     - Setup at SS
     - Hold at FF
   * - Slice alone
     - +25.6 ps
     - +9.6 ps
   * - Top, slices as views
     - +38.9 ps
     - +6.1 ps
   * - Flat, worst of all paths
     - +17.3 ps
     - +9.6 ps

.. list-table:: Speed grade, flat timing in each placement (ps)
   :header-rows: 1

   * - Instance
     - Setup inside, into, out of
     - Hold inside, into, out of
   * - ``u_slice0``
     - 25.2, 69.1, 35.0
     - 9.6, 22.5, 77.8
   * - ``u_slice1``
     - 25.4, 64.9, 34.4
     - 9.6, 12.3, 68.9
   * - ``u_slice2``
     - 25.2, 53.7, 32.8
     - 9.6, 17.3, 56.2
   * - ``u_slice3``
     - 23.2, 66.4, 60.3
     - 9.6, 14.7, 68.9

In shift mode the speed grade has at least +4,492.9 ps of setup and +9.6 ps
of hold. The least setup at a slice boundary, 32.8 ps, is on a scan output
of ``u_slice2`` (``scan_out[10]``), which in functional mode has half the
period as its budget. The worst path of all, +17.3 ps, runs from the
``evt_tready`` input to ``u_event_fifo.buf_count[1]``.

The top's output budgets are met as flat timing counts them, from the early
arrival of the register that the constraints name as the budgets' reference,
which lies below the registers' mean arrival; the sign-off's timer counts
them from its late arrival, above the mean, and so reads the top's outputs
up to about 53 ps better at SS. The grade's top has an ECO stage after
routing that repairs its outputs to flat timing's count with a margin (run
record "Release 1.2: hold buffers and power of the speed grade", section
"Flat timing: the reference register, and an ECO"). Nothing changes at the
chip's side.
