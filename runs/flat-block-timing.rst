Flat timing against the slice's own sign-off
============================================

The slice is signed off once and placed four times, as ``u_slice0`` to
``u_slice3``. Flat timing reads the top's netlist with each slice as its own
netlist and checks that nothing inside or between the levels fails in any
placement. It now reads the netlists and the per-corner parasitics of the two
sign-off runs (``build/signoff/qpc_top`` and ``build/signoff/qpc_slice``, both
on the layouts of commit dbda9e2), one corner to a session, and reports each
slice instance on its own. The sign-off netlists equal the flow's
``final.v`` of both levels but for the order of the wire declarations. The
SS, FF and TT parasitics of each run are the same extraction, byte for byte.

Before this change the rule read the flow's own ``final.spef``, and the worst
path inside ``u_slice1`` (``op_desc[97]`` to ``write_ctx[2][105]``) read
22.8 ps at SS, 9.0 ps under the slice's sign-off figure of 31.8 ps. We timed
that path, and the slice's own worst path, in the slice alone and flat, with
the open timer (OpenSTA, which sign-off uses, called sta below) and with the
layout tool's timer that the rule uses. The slice alone in sta, read by
openroad from the sign-off run's database, SS parasitics and
``constraints/qpc_slice.func.sdc``, gives the sign-off figures (31.75 ps
setup at SS, 11.39 ps hold at FF):

.. code-block:: text

   0.0318   slack (MET)      sign-off, way_hit[1] to write_ctx[1][103]
   31.75    slack (MET)      sta, slice alone, same path
   33.26    slack (MET)      sta, slice alone, op_desc[97] to write_ctx[2][105]
   33.28    slack (MET)      sta, flat, u_slice1, same path
   28.02    slack (MET)      make flat-timing, u_slice1, same path
   22.77    slack (MET)      the rule as it was, flow's parasitics, same path

The 9.0 ps are made up as follows. The flat worst is another path, which has
1.5 ps more slack in the slice's own run. The two timers differ by 0.1 ps on
it. The flow's extraction costs 5.25 ps against sign-off's (the slice alone
loses the same 5.25 ps with it), and the rule no longer reads it. The last
5.15 ps come from the layout tool's model of gate inputs that carry one
signal and switch together. In the flat run it adds 4.8 ps at
``u_slice1/_21896_`` (OA211x2), whose inputs A1 and B both descend from
``_24883_``, with the same input slew and load as in the slice alone, and
5.3 ps along the whole path:

.. code-block:: text

   slice alone   0.75   18.11   43.83  466.04 v _21896_/Y (OA211x2_ASAP7_75t_L)
   flat          0.75   18.27   48.65  673.07 v u_slice1/_21896_/Y (OA211x2_ASAP7_75t_L)

That model is not a property of the placement. A one-instance wrapper around
the slice netlist, with the slice's constraints and parasitics, read 33.18 ps
on this path with the instance named ``u_slice0`` or ``u_slice3`` and 28.0 to
28.3 ps named ``u_slice1``, ``u_slice2`` or ``u_x``. The flat run shows the
same pattern (30.9, 28.0, 28.3 and 30.9 ps worst inside the four slices).
With the model off, no endpoint with less than 100 ps of slack reads more
than 0.01 ps worse flat than alone, for setup at SS and hold at SS and FF, in
any of the four instances. Sign-off's timer has no such model.

The clock
---------

Both levels' constraints give their clk port a BUFx4 driving cell and no
source latency. At the top the port carries 16.4 fF and the slice's clk pin
hangs on a leaf of the top's tree, so its edge comes about 200 ps later and
sharper than in the slice's own run. The table gives the edge at the slice's
first clock buffer (``clkbuf_0_clk/A``), in ps, from sta.

=================  ===============  ===============  ===============  ===============
Clock at clk pin   Slew SS (late)   Arrival SS       Slew FF (late)   Arrival FF
=================  ===============  ===============  ===============  ===============
Slice alone        49.2             19.3 to 22.6     28.7             10.7 to 12.4
``u_slice0``       31.2             208.9 to 236.5   26.9             127.0 to 143.7
``u_slice1``       30.9             200.5 to 228.3   26.6             123.1 to 139.9
``u_slice2``       31.0             209.9 to 237.7   26.6             127.8 to 144.7
``u_slice3``       31.0             205.1 to 233.4   26.6             125.2 to 142.3
=================  ===============  ===============  ===============  ===============

The slice's constraints do not give its clk pin a kinder edge than any
placement does. Its edge is 18 ps slower at SS and 2 ps slower at FF than
the slowest placement's. Its arrival window is narrower (3.3 ps from early to
late at SS, against 27.6 to 28.3 ps at the top, where the derates act on the
top's tree), but that spread lies on the common part of every clock path
inside the slice, and CRPR gives it back. The ring clock is alike (26.8 ps at
the slice alone, 12.1 ps at each placement, SS).

Term by term, for the flat worst setup path inside ``u_slice1`` at SS and
the worst hold path inside a slice at FF (``u_queue.g_entry[2].stored[67]``
to ``op_desc[76]``, the same in all four instances and in the slice's own
sign-off), in ps. Slice is the slice alone in sta on the sign-off run's
files, Flat sta the same timer flat, Flat rule the new ``make flat-timing``
and Old rule the layout tool flat on the flow's files.

=====================================  =====  ========  =========  ========
Setup at SS                            Slice  Flat sta  Flat rule  Old rule
=====================================  =====  ========  =========  ========
Slew at the slice clk pin, late        49.2   30.9      30.9       29.3
Launch insertion (late)                202.8  405.0     404.9      402.1
  of which inside the slice            180.2  176.7     176.6      176.7
Capture insertion (early)              170.9  349.0     348.9      346.9
  of which inside the slice            151.6  148.5     148.4      149.0
Clock slew at ``op_desc[97]``          27.1   27.1      27.2       28.1
Clock slew at ``write_ctx[2][105]``    23.1   23.1      23.3       24.5
Late derate on the launch clock        9.7    19.3      19.3       19.1
Early derate on the capture clock      -9.0   -18.4     -18.4      -18.3
CRPR                                   7.8    31.9      31.9       31.6
Launch less capture less CRPR          24.1   24.0      24.0       23.5
Clock to output                        78.4   78.4      78.4       79.1
Data path after the register           759.8  759.8     765.1      770.5
  of which late derate                 39.9   39.9      40.2       40.5
  of which wire delay                  7.8    7.8       7.8        7.5
Load on the data path (fF)             77.0   77.0      77.0       78.3
Largest data slew                      54.6   54.6      54.6       55.6
Slew at the D pin                      16.2   16.2      16.2       16.4
Setup time                             17.6   17.6      17.6       17.3
Uncertainty                            28.0   28.0      28.0       28.0
Slack                                  33.3   33.3      28.0       22.8
=====================================  =====  ========  =========  ========

=====================================  =====  ========  =========  ========
Hold at FF                             Slice  Flat sta  Flat rule  Old rule
=====================================  =====  ========  =========  ========
Slew at the slice clk pin, early       27.2   25.3      25.3       23.4
Launch insertion (early)               97.9   210.1     210.1      207.0
  of which inside the slice            87.2   87.0      87.0       87.1
Capture insertion (late)               110.8  238.1     238.2      234.5
  of which inside the slice            98.4   98.2      98.2       98.1
Clock slew at ``stored[67]``           14.6   14.6      14.6       14.8
Clock slew at ``op_desc[76]``          14.4   14.4      14.4       14.6
Early derate on the launch clock       -5.2   -11.1     -11.1      -10.9
Late derate on the capture clock       5.3    11.3      11.3       11.2
CRPR                                   6.9    22.0      22.0       21.7
Capture less launch less CRPR          6.0    6.0       6.1        5.9
Clock to output                        30.9   30.9      30.9       31.1
Wire to the SI pin                     0.1    0.1       0.1        0.1
Slew at the SI pin                     16.6   16.6      16.6       16.8
Hold time                              5.6    5.6       5.6        5.7
Uncertainty                            8.0    8.0       8.0        8.0
Slack                                  11.4   11.4      11.4       11.7
=====================================  =====  ========  =========  ========

The sharper edge at the pin saves 3.6 ps of insertion inside the slice at
launch and 3.2 ps at capture, the top's 200 ps of tree doubles both derates,
and CRPR returns the difference. The clock's net term is the same to 0.1 ps
at both levels, for setup and for hold. The derates are the constraints' own
(0.95 and 1.05), the same at both levels, and the figures above are each
path's delay with them less its delay without them.

Results of the new rule
-----------------------

The rule's summary gives, for each run, the worst slack of the paths inside
each slice, into it (from the top, a port or another slice), out of it, and
inside the top alone. Functional mode, in ps:

=====================  ========  =======  ========  =======
Group                  SS setup  SS hold  FF setup  FF hold
=====================  ========  =======  ========  =======
``u_slice0``           30.9      25.8     319.0     11.4
into ``u_slice0``      111.6     101.6    250.5     48.6
out of ``u_slice0``    97.7      153.6    242.8     73.3
``u_slice1``           28.0      25.8     319.0     11.4
into ``u_slice1``      101.5     104.2    244.0     50.0
out of ``u_slice1``    121.0     142.2    251.0     62.0
``u_slice2``           28.3      25.8     319.0     11.4
into ``u_slice2``      122.5     101.5    257.9     38.4
out of ``u_slice2``    84.8      143.7    242.8     69.5
``u_slice3``           30.9      25.8     319.0     11.4
into ``u_slice3``      131.8     72.6     260.1     33.5
out of ``u_slice3``    133.4     162.1    260.9     76.9
Top alone              83.7      35.2     248.2     12.9
=====================  ========  =======  ========  =======

Shift mode reads 4495.0 ps setup and 25.8 ps hold at SS, and 4709.9 ps and
11.4 ps at FF. The top-alone figures are within 0.7 ps of the top's
sign-off on the same paths (84.4, 35.2 and 12.9 ps). The rule fails a group that finds
no path and checks that the groups together hold the overall worst path. It
failed as it should on a copy of the top's constraints with a 900 ps clock
(setup -13.2 ps inside ``u_slice1``) and on one that cut every pin of
``u_slice3`` (no path into or out of it).

What this means for the slice constraints
-----------------------------------------

No clock term calls for a change. The driving cell on clk already gives a
slower edge than every placement, and set_clock_transition would not be read
on a propagated clock. The only term that differs between placements is the
layout tool's joint-input delay, up to 5.1 ps of setup (``u_slice1``) and
4.1 ps of hold (``u_slice2``, at an endpoint with 48.8 ps left). Covering it
in the slice's own constraints would take a clk uncertainty of 34 ps for
setup and 13 ps for hold (from 28 and 8), and the slice's sign-off would then
read 25.8 ps of setup at SS and 6.4 ps of hold at FF (sta on the sign-off
database).

We keep the constraints as they are and keep the joint-input model in flat
timing, which makes the flat run the stricter of the two timers. One set of
slice constraints then holds in every placement, as the flat run shows with
that model on: the worst path inside a slice keeps 28.0 ps of setup
(``u_slice1``) and 11.4 ps of hold (all four), and every path into or out of
a slice keeps at least 33.5 ps. The slice's margin for its context is its
own sign-off slack, 31.8 ps of setup and 11.4 ps of hold above the 28 and
8 ps of clock uncertainty. The placements draw at most 3.8 ps of the setup
margin, all of it the layout tool's model, and none of the hold margin,
since the sharper clock edge at the top shortens insertion inside the slice
and CRPR returns the top's derated tree. That is enough because the terms
that depend on the context (the clock at the pin, the port budgets) were
each measured in all four placements above, and none of them is kinder in
the slice's own run.

Not checked
-----------

The TT corner was not timed flat. Shift mode was compared by its summary
alone, and the ring clock's paths were not taken term by term. The flow's
extraction was compared by the totals on the one path (78.3 against 77.0 fF
of load), not net by net. We did not find out how the layout tool decides
which gates get the joint-input delay beyond the instance-name test above.
The flat figures are of the dbda9e2 layouts and their sign-off runs only.
