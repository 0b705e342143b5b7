Release 1.2: hold buffers and power of the speed grade
======================================================

Release 1.1 met 833.333 ps at both levels, but hold repair put 2,645
buffers into the slice and 4,479 into the top. This record counts them by
the endpoint that each one serves, breaks the power down by group, and
follows each fix from global route to sign-off. The outline, pins, clocks,
limits and floorplan are those of release 1.1, and the RTL is unchanged.

Where the hold buffers were
---------------------------

``scripts/hold/hold_classes.tcl`` takes a stage's database, finds the
buffers that its hold repair added (``hold*``, less those of the stage
before), and follows every timing path through each one to its endpoints.
It then takes the stage's buffers out, times the design again at FF, and
counts each buffer for the endpoint behind it that has the least slack
without them. ``scripts/hold/hold_table.py`` groups the endpoints into
memory input pins, registers behind input ports, scan shift paths,
register-to-register paths and output ports. The tables below are its
output on release 1.1's layouts, the build folder of run ``release-1.1b``,
with release 1.1's slice constraints (``make grade-hold
HOLD_BUILD=<release build>/grade HOLD=build/grade/hold-release-1.1
HOLD_SDC_qpc_slice=<release 1.1 constraints> HOLD_MARGIN_qpc_top=15``).

.. list-table:: qpc_slice_1200, release 1.1 (repair margin 10 ps)
   :header-rows: 1

   * - Class
     - Group
     - Buffers, tree
     - Buffers, route
     - Endpoints
     - Worst slack before (ps)
     - Median (ps)
     - Buffers on endpoints within the 10 ps margin
   * - memory input pins
     - write data
     - 1531
     - 184
     - 825
     - -14.2
     - 6.5
     - 1150
   * - memory input pins
     - write enable
     - 3
     - 1
     - 4
     - 19.7
     - 21.2
     - 4
   * - input-port registers
     - descriptors
     - 326
     - 38
     - 201
     - -15.7
     - -13.4
     - 38
   * - input-port registers
     - event credits
     - 2
     - 1
     - 2
     - -15.4
     - 2.2
     - 1
   * - input-port registers
     - resets
     - 0
     - 2
     - 2
     - 26.1
     - 26.5
     - 2
   * - scan shift paths
     - flop to flop
     - 160
     - 45
     - 205
     - -3.0
     - 5.4
     - 201
   * - scan shift paths
     - from scan_in port
     - 4
     - 4
     - 7
     - -3.5
     - 7.8
     - 6
   * - functional register to register
     - data
     - 0
     - 109
     - 109
     - 10.9
     - 14.8
     - 109
   * - output ports
     - events
     - 140
     - 73
     - 186
     - -6.5
     - 17.7
     - 187
   * - output ports
     - register ring
     - 8
     - 10
     - 17
     - 8.8
     - 14.6
     - 18
   * - output ports
     - descriptor credits
     - 2
     - 2
     - 2
     - -2.9
     - 7.6
     - 2
   * - All
     -  
     - 2176
     - 469
     -  
     -  
     -  
     -

.. list-table:: qpc_top_1200, release 1.1 (repair margin 15 ps)
   :header-rows: 1

   * - Class
     - Group
     - Buffers, tree
     - Buffers, route
     - Endpoints
     - Worst slack before (ps)
     - Median (ps)
     - Buffers on endpoints within the 15 ps margin
   * - memory input pins
     - write data
     - 584
     - 137
     - 389
     - -18.7
     - 2.5
     - 338
   * - memory input pins
     - address
     - 40
     - 0
     - 8
     - 0.2
     - 2.5
     - 40
   * - memory input pins
     - chip enable
     - 4
     - 4
     - 5
     - 6.5
     - 21.2
     - 8
   * - memory input pins
     - write enable
     - 4
     - 1
     - 3
     - -13.8
     - 18.6
     - 2
   * - input-port registers
     - packet stream
     - 978
     - 547
     - 581
     - -25.4
     - 5.7
     - 552
   * - input-port registers
     - completions
     - 312
     - 418
     - 257
     - -32.1
     - -1.9
     - 414
   * - input-port registers
     - register ring
     - 30
     - 7
     - 16
     - -37.2
     - -17.0
     - 7
   * - input-port registers
     - event stream
     - 3
     - 12
     - 10
     - 9.1
     - 20.9
     - 15
   * - scan shift paths
     - flop to flop
     - 427
     - 143
     - 480
     - -25.6
     - 12.9
     - 474
   * - scan shift paths
     - from scan_in port
     - 5
     - 4
     - 5
     - -37.2
     - 7.6
     - 5
   * - functional register to register
     - data
     - 171
     - 513
     - 575
     - 5.3
     - 16.5
     - 684
   * - output ports
     - event stream
     - 8
     - 127
     - 74
     - 18.0
     - 23.2
     - 135
   * - All
     -  
     - 2566
     - 1913
     -  
     -  
     -  
     -

These counts are the buffers in each stage's database. The repair logs
count 2,557 and 1,824 inserted at the top's two main passes, and a few that
later setup repair took out again are in neither figure. Many buffers serve
endpoints whose slack without them lies above the repair margin: the repair
aims past its margin on estimated wires, and a buffer ahead of a fork is
counted once, for one endpoint.

The slice's buffers sit mostly on the memories' write data (65%), whose pins
ask 50 ps of hold at FF, and on the descriptor inputs and event outputs,
whose minimum budgets (0 ps in, -40 ps out) assumed a top register right at
the pin with 30 ps of skew. At the top, the packet and completion inputs
take half (2,255 of 4,479), because the locked limits give those ports a minimum
delay of 0 ps, counted from the registers' mean clock arrival.

Where the power goes
--------------------

``scripts/power_groups.py`` splits the sign-off command's power report of
each instance (TT, the workload run's activity) into groups, finds the
clock tree by tracing back from the clock pins, and takes each memory's
fixed figure from the sign-off settings and each slice from its own run.
The groups must add up to the report's total within 0.1%. Output of
``make grade-power POWER_RUNS=<release build>/signoff`` on run
``release-1.1b``:

.. list-table:: Power of release 1.1, TT (mW)
   :header-rows: 1

   * - Group
     - qpc_slice_1200
     - qpc_top_1200
   * - Slices (their own runs)
     -
     - 202.596
   * - Memories (estimate, typical-only views)
     - 48.851
     - 21.479
   * - Clock tree (290 buffers and 13 gates; 483 and 31)
     - 0.761
     - 2.220
   * - Registers
     - 0.799
     - 3.775
   * - Hold buffers
     - 0.006
     - 0.376
   * - Other logic
     - 0.233
     - 1.519
   * - Total
     - 50.649
     - 231.967
   * - Leakage: LVT, SLVT, memories
     - 0.035, 0.036, 1.031
     - 0.045, 0.033, 0.516
   * - SLVT share of standard cells
     - 12.2% of 22,889
     - 7.9% of 27,737

The memories are 96% of the slice's power, and both their internal power and
their fixed adder rest on typical-only views, so they are estimates. What
the layout can change is the 1.8 mW of the slice's clock tree, registers and
logic and the 7.9 mW of the top's own cells.

Fixes, one at a time
--------------------

Each idea was first judged at global route, on the released placement of
the grade, with copies of the stage scripts in a scratch folder (not kept)
and four threads. The counts add the tree and route stages. The slice runs
used release 1.1's top; the top runs used the slice named in the table.

.. list-table:: The slice at global route
   :header-rows: 1

   * - Change
     - Hold buffers
     - Outcome
   * - Release 1.1's flow
     - 2,645
     - the reference
   * - Setup repair on the cells of failing paths only
     - 2,546
     - 86 and 132 cells resized at the two stages, against 4,574 and 7,278
       (3,301 and 3,867 of them to another threshold voltage); kept
   * - Minimum port delays of 20 ps in and -20 ps out (below)
     - 2,154
     - kept
   * - Delay cells for hold repair, port buffers kept
     - 1,931
     - kept
   * - Repair margin 6 ps in place of 10 ps
     - 2,639
     - no gain; not kept
   * - Memories clocked ahead by the tree (latency of -20, -30, -40 ps on
       their clock pins, built as skew), with the three above
     - 1,248, 1,024, 1,005
     - the tree delayed the registers instead (mean 209 ps at SS went to 229,
       241 and 285 ps; spread 40 to 52, 63 and 77 ps); not kept, see below
   * - Memories taken off their own leaf buffer after the tree
     - 1,794
     - the memories came later, not earlier (write data -39.7 ps before
       repair); not kept
   * - Write-data registers clocked 15 or 25 ps late
     - 2,302, 2,603
     - more buffers on the paths into them; not kept
   * - Delay cells with the port buffers free
     - 1,346
     - hold repair sized input port buffers down to HB1xp67, which drives the
       pin's wire slowly at SS; the top then missed setup on the slices' scan
       inputs (-10.8 ps at global route); not kept

The memory clock schedule was measured on both sides. Inside the slice it
pays, since the write data paths have 34 ps of setup to spare and the reads
gain: the -30 ps slice signed off at +20.7 ps of setup against +18.8 ps.
But the tree reaches it by clocking every register later, and the top times
the slice through its views. With the -30 ps slice, release 1.1's top flow
ended global route at -32 ps of setup with 5,124 hold buffers, and with the
-20 ps slice at -34 ps with 5,125. The grade keeps the memories on the
register tree.

.. list-table:: The top at global route
   :header-rows: 1

   * - Change
     - Slice
     - Hold buffers
     - Setup at global route
     - Outcome
   * - Release 1.1's flow
     - release 1.1
     - 4,479
     - +10.2 ps
     - the reference
   * - Setup repair on failing paths only, both stages
     - release 1.1
     - (not reached)
     - -279.6 ps
     - a scan output 370 ps short after the tree, which only new buffers
       close; not kept
   * - The same at the route stage only
     - release 1.1
     - 4,396
     - -16.3 ps
     - not kept
   * - Minimum input delay of 15 ps on the packet, completion and event
       ports
     - release 1.1
     - 3,877
     - +3.9 ps
     - the locked limits give these ports a minimum of 0 ps
       (``input_ns = [0.0, ...]``); not kept
   * - Release 1.1's flow
     - release 1.2
     - 4,376
     - -15.0 ps
     - the reference for the rows below
   * - Delay cells for hold repair
     - release 1.2
     - 3,475
     - -11.8 ps
     - kept
   * - Delay cells, repair margin 10 ps in place of 15 ps
     - release 1.2
     - 2,967
     - -8.9 ps
     - kept; 2,240 and +13.6 ps at eight threads, the flow's count
   * - The same, memories clocked 40 ps ahead
     - release 1.2
     - 2,555
     - +12.2 ps
     - at eight threads 3,274 and -18.6 ps (``cpl_valid`` into the
       completion intake's clock gate, which the later register tree leaves
       short); -20 ps gave 3,755 and -28.8 ps; not kept
   * - Input registers of the packet and completion ports clocked 15 ps
       early
     - release 1.1
     - 6,436
     - -52.0 ps
     - the paths behind them took the buffers instead; not kept

The top's results move with the thread count by several hundred buffers and
about 20 ps of setup, so each figure is that of one run, and the flow's own
runs use eight threads as before.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's minimum budgets are counted from its registers' mean clock, and
release 1.1 took them from a top register placed at the pin with 30 ps of
skew. In the top as built, timed with the slices' views at FF, the top's
data reached every slice input at least 49 ps after the slice needed it
(54 ps at ``evt_credit``, 39 ps at the ring inputs), and the slice outputs
reached the top's registers at least 71 ps after those needed them. Flat
timing of release 1.1 gave at least 38.2 ps into each slice and 69.3 ps out
of it. The grade now budgets 20 ps in (descriptors, event credit) and
-20 ps out (events, credits, ring data), in functional mode and, for the
inputs, in shift mode too, where the same top registers drive them. The
top's sign-off times every slice pin through the slices' views, so it holds
the top to these figures at every layout.

Delay cells
~~~~~~~~~~~

The released flow keeps every ``*xp*`` cell out, which bars the kit's delay
cells HB1xp67 to HB4xp67 too. At FF an HB4xp67 gives 28 ps for the area of
a BUFx4, which gives 16 ps. The grade lets hold repair use them and keeps
the ports' own buffers out of its reach, as above.

Result
------

The grade's flow is that of release 1.1 with the kept changes above
(``flow/grade_stages.tcl``, the grade's stage scripts, constraints and
sign-off settings). Counted by ``make grade-hold`` on the working
repository's layouts, at eight threads:

.. list-table:: Hold buffers, release 1.1 and the grade now
   :header-rows: 1

   * - Class
     - Slice, 1.1
     - Slice, now
     - Top, 1.1
     - Top, now
   * - Memory input pins
     - 1,719
     - 943
     - 774
     - 480
   * - Input-port registers
     - 369
     - 164
     - 2,307
     - 949
   * - Scan shift paths
     - 213
     - 273
     - 579
     - 294
   * - Register to register
     - 109
     - 118
     - 684
     - 333
   * - Output ports
     - 235
     - 32
     - 135
     - 241
   * - All (tree + route stage)
     - 2,645 (2,176 + 469)
     - 1,530 (1,096 + 434)
     - 4,479 (2,566 + 1,913)
     - 2,297 (1,083 + 1,214)
   * - Share of release 1.1
     - 100%
     - 57.8%
     - 100%
     - 51.3%

By class and group, from the same command:

.. list-table:: qpc_slice_1200 now (repair margin 10 ps)
   :header-rows: 1

   * - Class
     - Group
     - Buffers, tree
     - Buffers, route
     - Endpoints
     - Worst slack before (ps)
     - Median (ps)
     - Buffers on endpoints within the 10 ps margin
   * - memory input pins
     - write data
     - 765
     - 175
     - 869
     - -14.3
     - 6.5
     - 685
   * - memory input pins
     - write enable
     - 3
     - 0
     - 3
     - 18.5
     - 20.2
     - 3
   * - input-port registers
     - descriptors
     - 163
     - 0
     - 163
     - 4.4
     - 6.2
     - 163
   * - input-port registers
     - event credits
     - 1
     - 0
     - 1
     - 4.6
     - 4.6
     - 1
   * - scan shift paths
     - flop to flop
     - 159
     - 108
     - 267
     - -3.0
     - 7.5
     - 262
   * - scan shift paths
     - from scan_in port
     - 5
     - 1
     - 4
     - -3.5
     - 1.7
     - 4
   * - functional register to register
     - data
     - 0
     - 118
     - 118
     - 10.1
     - 14.4
     - 118
   * - output ports
     - events
     - 0
     - 31
     - 25
     - 8.2
     - 15.4
     - 31
   * - output ports
     - descriptor credits
     - 0
     - 1
     - 1
     - 12.3
     - 12.3
     - 1
   * - All
     -  
     - 1096
     - 434
     -  
     -  
     -  
     -

.. list-table:: qpc_top_1200 now (repair margin 10 ps)
   :header-rows: 1

   * - Class
     - Group
     - Buffers, tree
     - Buffers, route
     - Endpoints
     - Worst slack before (ps)
     - Median (ps)
     - Buffers on endpoints within the 10 ps margin
   * - memory input pins
     - write data
     - 256
     - 190
     - 445
     - -8.8
     - -3.2
     - 201
   * - memory input pins
     - address
     - 17
     - 7
     - 19
     - 6.0
     - 16.7
     - 24
   * - memory input pins
     - chip enable
     - 3
     - 7
     - 4
     - 10.2
     - 13.1
     - 10
   * - input-port registers
     - packet stream
     - 295
     - 311
     - 584
     - -22.9
     - 7.6
     - 317
   * - input-port registers
     - completions
     - 185
     - 126
     - 232
     - -31.2
     - -3.4
     - 128
   * - input-port registers
     - register ring
     - 10
     - 15
     - 18
     - -32.7
     - 4.4
     - 16
   * - input-port registers
     - event stream
     - 0
     - 7
     - 4
     - 17.6
     - 21.8
     - 7
   * - scan shift paths
     - flop to flop
     - 195
     - 94
     - 284
     - -19.1
     - 6.5
     - 268
   * - scan shift paths
     - from scan_in port
     - 2
     - 3
     - 3
     - -32.9
     - 1.3
     - 3
   * - functional register to register
     - data
     - 21
     - 312
     - 287
     - 4.4
     - 17.4
     - 333
   * - output ports
     - event stream
     - 99
     - 142
     - 169
     - 5.1
     - 20.5
     - 241
   * - All
     -  
     - 1083
     - 1214
     -  
     -  
     -  
     -

Neither level reaches half. At the slice, the memories' write data still
take 940 buffers, one delay cell or so on each pin: clocking the memories
ahead is the fix at the cause, and it costs the top more than it saves, as
measured above. At the top, the packet and completion inputs keep 917 with
their locked 0 ps minimum, where a 15 ps minimum alone saved 602.

Sign-off, power and flat timing
-------------------------------

Both levels then passed whole sign-off runs with ``--record``, which wrote
their rows of ``runs/signoff.csv``: ``qpc_slice_1200`` with 29 checks
(run ``grade-slice-12``) and ``qpc_top_1200`` with 29 checks, ``levels``
included (run ``grade-top-12``). A first top run ended in error at ``ir``,
since it had started before the slice's run had written its report; the top
ran again from the start. The own checks passed on these layouts: pins
against release 1.1's DEF, floorplan and targets, scan shift through all 4
and 20 chains, four-state reset on both netlists, and equivalence of both
final netlists.

.. list-table:: Release 1.1 (run ``release-1.1b``) and now (runs ``grade-slice-12``, ``grade-top-12``)
   :header-rows: 1

   * - Figure
     - Slice, 1.1
     - Slice, now
     - Top, 1.1
     - Top, now
   * - Setup at SS, hold at FF
     - +18.8, +9.8 ps
     - +25.6, +9.6 ps
     - +18.2, +12.7 ps
     - +37.6, +6.1 ps
   * - Cell area (sign-off figure)
     - 3,426.1 um2
     - 3,315.5 um2
     - 4,531.4 um2
     - 4,280.2 um2
   * - Utilization as routed (target 54%)
     - 53.87%
     - 53.4% (11,836 um2)
     -
     -
   * - SLVT share of standard cells
     - 12.2% (2,785)
     - 10.7% (2,328)
     - 7.9% (2,182)
     - 8.9% (2,264)
   * - Power, TT workload
     - 50.649 mW
     - 50.644 mW
     - 231.967 mW
     - 231.706 mW

.. list-table:: Power by group, now, TT (mW; ``make grade-power``)
   :header-rows: 1

   * - Group
     - Slice
     - Change
     - Top
     - Change
   * - Slices (their own runs)
     -
     -
     - 202.575
     - -0.021
   * - Memories (estimate)
     - 48.851
     - 0.000
     - 21.479
     - 0.000
   * - Clock tree
     - 0.763
     - +0.002
     - 2.333
     - +0.113
   * - Registers
     - 0.799
     - 0.000
     - 3.802
     - +0.027
   * - Hold buffers
     - 0.001
     - -0.005
     - 0.059
     - -0.317
   * - Other logic
     - 0.230
     - -0.003
     - 1.457
     - -0.062
   * - Leakage, LVT and SLVT
     - 0.031, 0.034
     - -0.004, -0.002
     - 0.039, 0.032
     - -0.006, -0.001

Power fell at both levels, by 0.005 mW at the slice and 0.261 mW at the top.
At the top the saving is the hold buffers' (0.376 to 0.059 mW), less a
larger clock tree. At the slice
the hold buffers carried almost no activity before, and the SLVT cells that
setup repair no longer swaps in saved 2 uW of leakage. The memories, 96%
of the slice, did not change, and their figures are estimates on
typical-only views. The slice's hold cells are now 1,443 delay cells and
87 buffers, the top's 2,274 and 23.

Flat timing (``make grade-flat-timing``, run ``grade-flat-12``) failed by
1.0 ps of setup at SS on one path out of ``u_slice0``: from the end of its
chain 0 through the slice's ``scan_out[0]`` pin to the top's ``scan_out[0]``
port, whose budget in functional mode is half the period. The same path out
of ``u_slice2`` had +3.3 ps. The top's own sign-off timed that path at
+37.7 ps. Every other group passed in both modes: hold in flat was +6.2 ps
at FF, into the slices +26.5 to +45.6 ps, out of them +45.0 to +53.6 ps,
and shift mode had +4,526.3 ps of setup.

Flat timing: the reference register, and an ECO
-----------------------------------------------

The first reading of the miss above, that flat timing takes its mean clock
arrival over the slices' registers as well, was wrong. Both timers were run
on the same netlist, SS parasitics and constraints of the grade's top (those
of sign-off run ``grade-top-12``, the slices as views), once in the layout
tool and once in the sign-off command's timer:

* Both find the same mean arrival at the top's registers, 382.3 ps, and
  each names a register near it as the budgets' ``-reference_pin``: the
  sign-off's timer ``u_dispatch.g_op[1].op_data_q[161]`` (354.3 ps early,
  410.3 ps late), the layout tool ``u_ingress.u_fragment.value[5]``
  (356.7 and 407.8 ps).
* They differ in which of the two arrivals a budget counts from. In the
  setup check of ``scan_out[0]`` the sign-off's timer takes the late
  arrival, 410.3 ps, with no credit for the common clock path, and reads
  +37.7 ps. The layout tool takes the early arrival, 356.7 ps, with 20.5 ps
  of credit, and reads +4.6 ps. In the hold check each takes the other one.

Flat timing runs in the layout tool, so it reads every output's maximum
budget up to the reference's spread (about 53 ps at SS) tighter than the
sign-off does, whatever registers the mean is taken over. Its reference,
``u_slice3/u_regs.uncorrected[8]`` at 356.2 ps, is such an early arrival.
In release 1.1 the port buffer of ``scan_out[0]`` was a BUFx6f (SL), and
flat timing passed the paths out of the slices by 20.5 ps at least; the 1.2
flow left two BUFx3 (SL) and a BUFx2 (L) port buffer on this wire. Why its repair at global route left them is not traced.

The fix is an ECO on the routed top, a stage of its own in the grade's flow
(``flow/qpc_top_1200/eco.tcl``, make target ``eco-stage-top``; the finish
stage then reads its database). It reads the routed top in the layout tool
with the routes extracted, raises every output's maximum budget by 25 ps
(flat timing read the worst path 10.0 ps below this stage's own reading of
it with the slice's view, and 15 ps are margin), repairs the failing paths
alone, lets only the cells that repair changed move, and routes only their
nets again.

* Against the raised budgets: -16.0 ps before and +0.6 ps after, 7 failing
  outputs before (run ``grade-eco-top-12``).
* Ten buffers upsized, none added: ``rebuffer675``, ``rebuffer2886`` (to
  BUFx6f), ``rebuffer817``, ``rebuffer2889``, ``max_length3851``,
  ``max_length3852``, ``max_length4134``, ``max_length4898`` (to BUFx4f),
  ``max_length4899`` (BUFx6f) and the port buffer ``output3805``
  (BUFx12f), all SL. No cell moved; 17 nets were routed again, with no
  violation.
* The top's whole sign-off run with ``--record`` again (run
  ``grade-top-13``, 4,624 s at 8 jobs): SIGNOFF PASS with 29 checks,
  ``levels`` included; setup +39.9 ps at SS (was +37.6), hold +4.7 ps at FF
  (was +6.1), cell area 4,280.7 um2 (+0.4), power 231.706 mW as before,
  SLVT 8.9% (2,265 cells, one more). The worst
  hold path is an input's, ``cpl_valid`` into ``u_cpl_intake.in_valid``,
  whose budget counts from the reference register
  ``u_event_merge.rec_data[11]``. The ECO touched no wire of it, and why
  the worst hold moved by 1.4 ps is not traced.
* Flat timing (run ``grade-flat-13``) passes every group in both modes:
  functional setup at SS +21.6 ps (the top's own paths), out of the slices
  +31.0, +31.7, +21.9 and +32.4 ps; hold at FF +5.8 ps; shift mode
  +4,526.2 ps of setup and +5.8 ps of hold.

For the chip, the outputs therefore meet their maximum budgets counted from
the reference register's early arrival, which lies below the mean, and the
sign-off figures for outputs are those of the late arrival, above it.

The release run
---------------

Release 1.2 is commit 7f553b4. ``make signoff`` ran once from it in a clean
clone, with ``build/`` empty, the locked limits beside it and nothing pulled
in (run ``release-1.2``). It took 195 minutes (11,692 s), with the three
levels of each kind side by side, and exited 0: every step passed, the
release bars passed at all six levels, flat timing of the three designs
passed, and the three hand-off sets matched their committed manifests. The
grade's figures equal those of the recording runs (``grade-slice-12``,
``grade-top-13``) and of ``grade-flat-13``, and its rebuilt hand-off set
matched the manifest written on the working repository's layouts file for
file, so ``handoff/grade.manifest`` now carries the release run's header.
Its summary:

.. code-block:: text

   commit 7f553b4
   layouts: pass in 437 s
   check-bumps: pass in 2 s
   check-bumps-selftest: pass in 2 s
   check-floorplan-slice: pass in 2 s
   check-floorplan-top: pass in 2 s
   check-floorplan-selftest: pass in 3 s
   check-targets: pass in 24 s
   check-targets-selftest: pass in 54 s
   check-eco-abstract: pass in 1 s
   scan-shift-slice: pass in 38 s
   scan-shift-slice-selftest: pass in 39 s
   scan-shift-top: pass in 212 s
   scan-shift-top-selftest: pass in 212 s
   scan-shift-slice-eco: pass in 39 s
   scan-shift-top-eco: pass in 209 s
   fourstate: pass in 1 s
   fourstate-selftest: pass in 2 s
   fourstate-netlist: pass in 14 s
   fourstate-netlist-selftest: pass in 13 s
   fourstate-netlist-eco: pass in 15 s
   eco-unit: pass in 5 s
   eco-fourstate: pass in 2 s
   equiv-final-slice: pass in 12 s
   equiv-final-top: pass in 11 s
   equiv-final-selftest: pass in 88 s
   equiv-final-slice-eco: pass in 13 s
   grade-check-pins: pass in 3 s
   grade-check-pins-selftest: pass in 1 s
   grade-check-bumps: pass in 3 s
   grade-check-targets: pass in 25 s
   grade-check-floorplan-slice: pass in 3 s
   grade-check-floorplan-top: pass in 2 s
   grade-scan-shift-slice: pass in 40 s
   grade-scan-shift-top: pass in 200 s
   grade-fourstate-netlist: pass in 15 s
   grade-equiv-final-slice: pass in 11 s
   grade-equiv-final-top: pass in 11 s
   signoff-slices: pass in 3353 s
   signoff-tops: pass in 6460 s
   flat-timing: pass in 27 s
   flat-timing-eco: pass in 29 s
   grade-flat-timing: pass in 29 s
   handoff-check-frozen: pass in 8 s
   handoff-check-eco: pass in 8 s
   handoff-check-grade: pass in 8 s
   handoff-check-selftest: pass in 3 s
   SIGNOFF PASS qpc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qpc_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qpc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is open
------------

* Hold buffers are not halved: 57.8% of release 1.1's at the slice and
  51.3% at the top, after the attempts above. The limits are the memories'
  write data at the slice and the locked 0 ps input minimum at the top.
* The experiments ran at four threads on scratch copies of the stage
  scripts, which are not kept. The top moved by several hundred buffers
  between four and eight threads.
* The two timers' readings of a reference register's arrival differ as
  above; the sign-off's own figures for the top's outputs are the less
  strict of the two.
