ECO of the late change on the routed slice
==========================================

The architects' late change, the length check of the specification's section
"Length check", went into the frozen design as an ECO. The RTL and bench
changes are the patches in ``eco/``, which make applies to a copy of the
sources. ``flow/eco_slice.tcl`` puts the check into the frozen routed slice
(``build/qpc_slice/final.odb``), and the frozen flow's own finish script
fills it and writes its views. The top keeps its layout and takes the new
slice's GDS and views. ``make eco`` builds it all from the frozen design in
about a minute.

The patch
---------

Synthesis of the whole patched slice gives 18,210 cells against the frozen
18,132. Synthesis of the check alone, at its cut points in the routed
netlist, gives 56 cells and 7.5 um2: 32 XNOR2, the opcode decode, one
DFFHQNx1 for ``record_write`` and the code's multiplexer. The cut points are
the event register's gated clock, the buffered core reset, the inverted
outputs of the descriptor register's kind and opcode flops, and the event
record's port nets.

A first trial tapped the descriptor register's outputs directly. The new
gates took the mean place of the pins they join, and one of them landed
17 um from ``op_desc[93]``, whose net went from 2.67 to 5.79 fF. That flop
starts the slice's worst paths, and the flow's report lost 10 ps of setup
(25.6 to 15.4 ps at SS). Two changes followed. Wide nets (the clock, the
reset) no longer pull a cell's starting place, and each of the nine tapped
descriptor outputs gets a BUFx2 at its flop, so the critical net gains only
that buffer's input. The flow's report then read 20.5 ps. A second trial
drove the code ports from the check directly, which left the path from
``record_write`` to ``evt_data[122]`` with 3.9 ps of hold at FF against the
port's -40 ps budget. The check now goes in ahead of the hold buffers that
the frozen slice has before its code ports, and hold went back to the frozen
11.7 ps in the flow's report.

A third trial fed the check's comparison from the record's port nets, after
the ports' output and hold buffers. The slice itself timed clean (+78 ps on
``evt_data[123]`` against its 300 ps output budget), but the slice's timing
view, written from it, gave the code bits a clock-to-output arc of about
960 ps, and the top's sign-off then missed setup by 160 ps on
``u_slice0/evt_data[123]`` to ``u_event_merge.in_data[123]``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.15964 ns (at least 0), u_slice0/evt_data[123] to
         u_event_merge.in_data[123]$_SDFF_PP0_/D; 6 of 13673 endpoints miss

Flat timing of the same layouts passed, so the fault lay in the view, where a
path from one output port's net to another is not one that it models well.
The check now reads the record from the event register's flops (their
inverted outputs, which the cut module takes as such), and only the code bits
come from the nets ahead of their port buffers. The code bits' arcs in the
view are now about 563 ps at the smallest load, against 605 ps of arrival
timed inside the slice with its clock latency, and the other outputs' arcs
are within 15 ps of the frozen view's.

The ECO stage removes the fill, starts incremental global routing, adds the
cells, places them with every frozen cell locked, destroys the wires of the
nets whose pins changed, ends the incremental global route and runs the
detailed router, which ended with no violation.

Sign-off's ``frozen`` figures
-----------------------------

The ECO slice's sign-off judges ``[frozen]`` against the frozen routed
slice's DEF, with pins, pin order, outline and placement kept.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
   cells_added=65 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=146

The 65 cells are the check's 56 and the nine tap buffers. The 146 nets are
the new ones and those that gained or lost a pin, among them the event
register's clock leaf, the buffered reset and the event register's outputs
of the two counts.

Timing before and after
-----------------------

Each figure is the worst slack of the sign-off run of that design, in ps:
``record-slice`` and ``record-slice-eco``, the runs that wrote
``runs/signoff.csv``, on the layouts that ``make signoff`` rebuilds.

=========================  ========  ========  =========  =========
Slice                      Frozen    ECO       Frozen     ECO
                           setup     setup     hold       hold
=========================  ========  ========  =========  =========
func SS                    +31.8     +26.1     +25.8      +25.2
func TT                    +222.0    +222.0    +16.7      +16.3
func FF                    +315.2    +313.7    +11.4      +11.2
shift SS                   +4,423.5  +4,421.0  +25.8      +25.2
shift FF                   +4,674.0  +4,672.5  +11.4      +11.2
=========================  ========  ========  =========  =========

The setup loss of 5.7 ps at SS lies on the update cycle's paths from the
descriptor register, whose outputs now also drive the tap buffers. Cell area
grew from 3,426.6 to 3,434.7 um2 and utilization from 53.87% to 53.91%.
Power and drop are unchanged at the figures' precision (47.45 mW, 0.17%).

The top keeps its layout, so its own paths are those of the frozen top. Its
sign-off run with the ECO slice's views (``record-top-eco``) against the
frozen top's (``closure-top-release``), in ps:

=========================  ========  ========  =========  =========
Top, slices as views       Frozen    ECO       Frozen     ECO
                           setup     setup     hold       hold
=========================  ========  ========  =========  =========
func SS                    +84.4     +84.4     +35.2      +35.2
func TT                    +198.7    +198.7    +22.6      +22.6
func FF                    +247.6    +247.6    +12.9      +12.9
shift SS                   +4,508.0  +4,508.0  +35.2      +35.2
shift FF                   +4,711.5  +4,711.5  +12.9      +12.9
=========================  ========  ========  =========  =========

The worst paths of the top lie in its own logic, so the new arcs of the code
bits change none of these figures. Its power stays 216.8 mW and its drop
1.50%.

Flat timing of both levels (``make flat-timing`` and ``flat-timing-eco``, on
the two designs' sign-off runs), worst slack in ps:

=============================  ========  ========  =========  =========
Flat                           Frozen    ECO       Frozen     ECO
                               setup     setup     hold       hold
=============================  ========  ========  =========  =========
func SS, worst                 +28.0     +20.9     +25.8      +25.2
func FF, worst                 +242.8    +242.8    +11.4      +11.1
shift SS, worst                +4,495.0  +4,495.0  +25.8      +25.2
shift FF, worst                +4,709.9  +4,709.9  +11.4      +11.1
func SS, inside ``u_slice1``   +28.0     +20.9     +25.8      +25.2
func SS, out of any slice      +84.8     +98.9     +142.2     +143.4
=============================  ========  ========  =========  =========

The ECO costs 7.1 ps of flat setup inside ``u_slice1``, 1.4 ps more than in
the slice's own run, which is the layout tool's joint-input model on the
slower descriptor nets. The paths out of the slices, among them the code
bits' new path to the event merge, keep at least 98.9 ps.

The top's layout did not change: its timing needed nothing, and its DEF is
the frozen one. Its GDS is the frozen top's DEF merged with the ECO slice's
GDS, and the ECO slice's LEF equals the frozen one byte for byte
(``check-eco-abstract``).

Checks of the ECO design
------------------------

``equiv-final-slice-eco`` proves the ECO slice's final netlist equal to the
patched RTL with the equivalence tool (1,032 of 1,032 compare points). The
RTL renamed the event register ``evt_record``, and its flops keep their
frozen names in the routed slice; without a common name the check ended
undecided (exit 2), so its copy of the netlist takes the RTL's name for them.
The sign-off command's ``equiv`` and ``rtl`` checks passed on their own. The
scan shift tests pass on the ECO slice and on the top with it, with the
frozen chains; the check's flop is not on a chain. The four-state reset test
passes on the patched RTL and on the ECO netlists (1,823 and 3,502 checks).
The unit benches of the patched copy pass (30 runs), among them
``tb_length_check``, which failed on each of 12 broken copies of the check.
On the frozen RTL the bench's ``lengths`` run fails (426 errors) and so do
``immediates``, ``ecc`` and both ``mixed`` seeds, whose completions already
carried wrong byte counts; with the patch every run passes.
