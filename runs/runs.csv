run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top-place,2026-12-25,qpc_top,place,-4.7,-4.7,23.1,,,4044.4,22986,ideal clocks at SS; routed slice views
top-route-edge-1,2026-12-25,qpc_top,route,56.6,0.0,10.0,0,4583,,,placed slice views; slice obstructions 23 nm past the outline at the pin edges
top-route-edge-2,2026-12-25,qpc_top,route,,,,0,1,,,obstructions cut to the outline; one M4 spacing fault at scan_out[10] beside u_slice2
top-cts-location,2026-12-25,qpc_top,cts,-51.6,,10.0,,,,,chains walked by location; 5239 hold buffers
top-cts-leaf,2026-12-25,qpc_top,cts,-1.9,-1.9,10.1,,,4357.9,25972,chains walked by clock leaf; 2927 hold buffers
top-final-1,2026-12-25,qpc_top,final,38.3,0.0,8.4,0,0,4692.2,30211,second repair_design at global route added 2847 buffers over the slices; SS setup and FF hold extracted
top-final-2,2026-12-25,qpc_top,final,52.6,0.0,8.1,0,0,4514.2,27441,timing repair alone at global route; SS setup and FF hold extracted
top-flat-2,2026-12-25,both,flat,30.0,0.0,8.1,,,,,both levels' netlists and parasitics; func SS setup and FF hold; shift +4494.5 and +18.9
slice-place,2026-12-25,qpc_slice,place,40.2,0.0,31.8,,,3119.0,19705,ideal clocks at SS; M5 straps every 2.7 um
slice-cts-hang-leaf,2026-12-25,qpc_slice,cts,,,-79.9,,,,,memories hung on the nearest register leaf; chains by location; hold repair stopped at 4605 buffers
slice-cts-memory-buffer,2026-12-25,qpc_slice,cts,,,3.5,,,,,own buffer beside each memory; chains by location; hold repair stopped at 4481 buffers
slice-cts-leaf-chains,2026-12-25,qpc_slice,cts,29.0,0.0,8.4,,,,,own memory buffers; chains walked by clock leaf; 4003 hold buffers; east memories 73 to 76 ps late at SS
slice-cts-feed-up,2026-12-25,qpc_slice,cts,27.6,0.0,2.3,,,,,memory buffers fed two levels up and tree evened out; 2937 hold buffers; memories 12 to 40 ps late
slice-cts-sinks,2026-12-25,qpc_slice,cts,33.4,0.0,10.2,,,,,memories as sinks of the register tree; 2095 hold buffers; memories within 6 ps
slice-final-grid-5p4,2026-12-25,qpc_slice,final,36.7,0.0,11.2,0,0,,,first route and GDS; M5 straps every 5.4 um; SS setup and FF hold extracted
slice-signoff-1,2026-12-25,qpc_slice,signoff,41.4,0.0,11.0,0,0,3446.2,,logic timing layout decks; all pass but ir drop/VSS 0.537%
slice-cts,2026-12-25,qpc_slice,cts,34.7,0.0,10.1,,,3359.6,22216,2284 hold buffers; clk registers within 5.3 ps at SS
slice-final,2026-12-25,qpc_slice,final,30.0,0.0,9.7,0,0,3423.2,22705,M5 straps every 2.7 um; SS setup and FF hold extracted
slice-signoff-2,2026-12-25,qpc_slice,signoff,34.8,0.0,10.0,0,0,3423.2,22705,whole run; 27 checks pass; record fails with no row in runs/signoff.csv
slice-signoff-3,2026-12-25,qpc_slice,signoff,34.8,0.0,10.0,0,0,3423.2,22705,whole run with --record; SIGNOFF PASS; 27 checks pass
slice-place-2,2026-12-25,qpc_slice,place,31.9,0.0,31.8,,,3122.2,19751,wire length repaired again after setup repair; floorplan check passes
slice-cts-2,2026-12-25,qpc_slice,cts,35.7,0.0,10.1,,,3368.3,22320,2296 hold buffers; memories within 7 ps of the register mean
slice-final-2,2026-12-25,qpc_slice,final,31.5,0.0,9.7,0,0,3420.2,22866,SS setup and FF hold extracted
slice-signoff-4,2026-12-25,qpc_slice,signoff,37.8,0.0,8.4,0,0,3420.2,22866,whole run after the placement change; SIGNOFF PASS; 28 checks pass with record
top-signoff-partial,2026-12-25,qpc_top,signoff,,,,0,,,,logic timing layout decks; lvs failed on the mirrored slices of the GDS; drc stopped; drop 1.20% VDD 0.99% VSS
top-signoff-1,2026-12-25,qpc_top,signoff,63.0,0.0,8.9,0,0,4514.2,27441,whole run; 28 checks pass; levels fails as the slice's GDS was streamed again meanwhile
top-final-3,2026-12-25,qpc_top,final,47.3,0.0,2.5,0,0,4548.4,27550,hold repaired to 15 ps on estimated wires; SS setup and FF hold extracted; flat 31.2 and 6.0
top-signoff-2,2026-12-25,qpc_top,signoff,51.9,0.0,6.3,0,0,4548.4,27550,whole run; ir fails at 3.23% VDD and 3.19% VSS with the slices at their own run's 47 mW each; levels passes
top-final-4,2026-12-25,qpc_top,final,38.3,0.0,7.5,0,0,4513.6,27273,M7 to M9 straps every 5.4 um a rail; sign-off drop 1.65%
top-signoff-3,2026-12-25,qpc_top,signoff,54.4,0.0,6.7,0,0,4513.6,27273,whole run; all checks pass but a stale pending row under levels
top-final-5,2026-12-25,qpc_top,final,44.7,0.0,8.5,0,0,4461.2,27114,slice rows 11.964 um apart; flat func 31.3 and 7.8
top-signoff-4,2026-12-25,qpc_top,signoff,69.4,0.0,7.8,0,0,4461.2,27114,whole run; SIGNOFF PASS; drop 1.65%; 217.0 mW
slice-outline-final,2026-12-25,qpc_slice,final,25.6,0.0,11.7,0,0,,22536,outline 182.52 x 121.50 um and the frozen RTL; flow's own timing report; utilization 53.9%
slice-signoff-5,2026-12-25,qpc_slice,signoff,31.8,0.0,11.4,0,0,3426.6,22536,whole run on the working tree while the reference model followed the new rules; every layout check passed; bench and gatesim failed on REASM records the old model did not expect; record failed on the new area
top-outline-layout,2026-12-25,qpc_top,signoff,71.0,0.0,12.2,0,,4535.3,,layout groups only; top hold repaired on the old slice's FF view; levels failed for want of a passing slice run
freeze-slice-signoff,2026-12-25,qpc_slice,signoff,31.8,0.0,11.4,0,0,3426.6,22536,make signoff from a clean clone of 8876a06; SIGNOFF PASS 26 checks; drop 0.17%; 47.4 mW
freeze-top-signoff,2026-12-25,qpc_top,signoff,84.4,0.0,12.9,0,0,4524.6,27776,make signoff from a clean clone of 8876a06; SIGNOFF PASS 28 checks; drop 1.50%; 216.8 mW
freeze-flat,2026-12-25,qpc_top,flat,22.8,0.0,11.7,,,,,make signoff; func SS setup and FF hold; shift +4485.1 and +11.7
freeze-slice-repo,2026-12-26,qpc_slice,signoff,31.8,0.0,11.4,0,0,3426.6,22536,whole run in the working repository at e728d70 on the same layouts; SIGNOFF PASS 28 checks with lock and record
freeze-top-repo,2026-12-26,qpc_top,signoff,84.4,0.0,12.9,0,0,4524.6,27776,whole run in the working repository at e728d70 on the same layouts; SIGNOFF PASS 30 checks with lock and record
closure-slice-release,2026-12-26,qpc_slice,signoff,31.8,0.0,11.4,0,0,3426.6,22536,signoff run --release on the frozen layouts with the outline goal locked; SIGNOFF PASS 29 checks
closure-top-release,2026-12-26,qpc_top,signoff,84.4,0.0,12.9,0,0,4524.6,27776,signoff run --release on the frozen layouts; SIGNOFF PASS 30 checks
closure-flat,2026-12-26,qpc_top,flat,28.0,0.0,11.4,,,,,flat timing on the sign-off runs' netlists and per-corner parasitics; per instance inside 28.0 to 30.9 setup and 11.4 hold
eco-slice-trial,2026-12-26,qpc_slice,eco,26.9,0.0,11.4,0,0,3434.7,22601,ECO on the frozen routed slice; 65 cells added and 145 nets rerouted; whole run passed all but record (no row yet)
record-slice,2026-12-26,qpc_slice,signoff,31.8,0.0,11.4,0,0,3426.6,22536,whole run with --record at 28f5ddb in the working repository; SIGNOFF PASS 28 checks; mutants 29 of 30 and 17 of 20 with the new backpressure case
record-top,2026-12-26,qpc_top,signoff,84.4,0.0,12.9,0,0,4524.6,27776,whole run with --record; FAIL levels only (the bench changed under the slice's run) and power without the slices; its rows were not kept
record-slice-eco,2026-12-26,qpc_slice,eco,26.1,0.0,11.2,0,0,3434.7,22601,ECO slice whole run with --record at 416d841 (the final cut points); SIGNOFF PASS 29 checks; 65 cells added and 146 nets rerouted
record-top-eco,2026-12-26,qpc_top,eco,84.4,0.0,12.9,0,0,4524.6,27776,ECO top whole run with --record and the ECO slice's views; SIGNOFF PASS 29 checks
flat-eco,2026-12-26,qpc_top,flat,20.9,0.0,11.1,,,,,ECO design's flat timing; per instance inside 20.9 to 26.1 setup and 11.1 hold; shift +4495.0 and +11.1
release-1.0,2026-12-26,both,signoff,,,,,,,,make signoff from a clean clone of 8ab227d (records of 109c53b pulled before the tops) in 139 min; SIGNOFF PASS with the release bars at all four levels; every own check passed but equiv-final-selftest (undecided)
grade-study,2026-12-26,both,signoff,-87.0,,,,,,,release 1.0 layouts timed at 833.333 ps (make grade-study); slice update loop -81.8 (739 ends); counters -72.6; memory read -64.4; top ingress -24.2; evt_tready -15.8; merge -8.6; hold and shift clean
grade-slice-1,2026-12-26,qpc_slice_1200,route,19.9,0.0,9.9,0,0,11979.3,22799,synthesis for 833 ps at high effort with the released flow and pins; sign-off timing only; 54.02% utilization over the 54% target
grade-slice-2,2026-12-26,qpc_slice_1200,signoff,18.8,0.0,9.8,0,0,11946.4,22889,setup repair on the global routes capped at 53.8%; 53.87%; whole run with --record; FAIL on the locked bench's resets watchdog (bench coverage mutants gatesim) before the pending rows
grade-top-1,2026-12-26,qpc_top_1200,route,12.0,0.0,12.2,0,,,,released top flow with the grade's slice views; sign-off timing only; port_buffers failed on rst_n and ring_rst_n
grade-top-2,2026-12-26,qpc_top_1200,signoff,18.2,0.0,12.7,0,0,4531.4,,repair keeps the input ports' buffers; whole run with --record; levels failed on the slice's FAIL report; bench coverage mutants gatesim open
grade-flat,2026-12-26,qpc_top_1200,flat,18.6,0.0,9.8,,,,,speed grade's flat timing; inside each slice 18.6 setup and 9.8 hold; least at a boundary 20.5; shift +4521.9 and +9.8
release-1.1,2026-12-26,all,signoff,,,,,,,,make signoff from a clean clone of bbc9506 with the locked limits beside it in 155 min (rc 0); every step passed; SIGNOFF PASS with the release bars at the four release 1.0 levels; speed grade OPEN (locked bench watchdog)
resets-watchdog,2026-12-26,qpc_top,bench,,,,,,,,make resets-watchdog: resets case healthy at 941.176 ps (353152 of 533161 cycles) and 833.333 ps (423434 of 641474); ring clock stopped in mid-sweep ended by the watchdog at 1.51 times the healthy run; self-test with the f915e60 case fails at 833 ps as it must
grade-slice-3,2026-12-26,qpc_slice_1200,signoff,18.8,0.0,9.8,0,0,11946.4,22889,whole run with --record after the resets case's watchdog fix; SIGNOFF PASS 29 checks; bench 12 runs; coverage 99.81/99.60%; mutants 29/30 and 17/20; runs/signoff.csv unchanged
grade-correlation,2026-12-26,qpc_slice_1200,route,11.1,,,,,,,scripts/correlation/run.sh on the grade slice; worst 20 setup endpoints: global route mean 19.20 ps; after route 25.64; sign-off 30.69; worst endpoint 12.32 / 15.35 / 18.77; gap is parasitics
grade-top-3,2026-12-26,qpc_top_1200,signoff,18.2,0.0,12.7,0,0,4531.4,,whole run with --record after the resets case's watchdog fix and the slice's passing run; SIGNOFF PASS 29 checks with levels; coverage 99.90/99.78%; mutants 29/30 and 19/20; runs/signoff.csv unchanged
release-1.1b,2026-12-26,all,signoff,,,,,,,,make signoff from a clean clone of d32254b with the locked limits beside it in 180 min (rc 0); every step passed; SIGNOFF PASS with the release bars at all six levels (grade slice and top 30 checks each); flat timing of the three designs clean; hand-off sets match
grade-hold-before,2026-12-26,qpc_slice_1200,route,,,,,,,,make grade-hold on the layouts of run release-1.1b with release 1.1's constraints: slice 2645 hold buffers (2176 tree + 469 route); memory write data 1715; descriptors 364; output ports 235; scan 213; register to register 109
grade-hold-before-top,2026-12-26,qpc_top_1200,route,,,,,,,,make grade-hold on the layouts of run release-1.1b (margin 15 ps): top 4479 hold buffers (2566 + 1913); packet and completion inputs 2255; memory pins 774; register to register 684; scan 579; outputs 135
grade-hold-slice-trials,2026-12-26,qpc_slice_1200,grt,0.0,0.0,10.1,,,,,global-route trials at 4 threads: few-cells setup repair 2546; port minimums 20/-20 ps 2154; delay cells 1931; margin 6 ps 2639; memories 20/30/40 ps ahead 1248/1024/1005 but register tree 20 to 76 ps later and the top 32 ps short; memories off their leaf 1794; write-data registers late 2302/2603; delay cells with port buffers free 1346 but slower slice inputs
grade-hold-top-trials,2026-12-26,qpc_top_1200,grt,12.6,0.0,10.5,,,,,global-route trials: few-cells setup repair -279.6 ps; 15 ps input minimum 3877 (locked limit is 0 ps); with the new slice: release flow 4376 (-15.0 ps); delay cells 3475; plus margin 10 ps 2967 at 4 threads and 2240 (+13.6 ps) at 8; memories 40 ps ahead 2555 at 4 threads but 3274 (-18.6 ps) at 8; final make flow 2297 (+12.6 ps)
grade-quick-12,2026-12-26,qpc_slice_1200,signoff,25.6,0.0,9.6,,,,,signoff run --only sdc slack clocks electrical on the new grade slice: all pass; 1530 hold buffers (1096 + 434)
grade-quick-12-top,2026-12-26,qpc_top_1200,signoff,37.6,0.0,6.1,,,,,signoff run --only sdc slack clocks electrical on the new grade top: all pass; 2297 hold buffers (1083 + 1214)
grade-slice-12,2026-12-27,qpc_slice_1200,signoff,25.6,0.0,9.6,0,0,11836.0,21799,whole run with --record after the hold and repair changes; SIGNOFF PASS 29 checks; 1530 hold buffers (1096 + 434); power 50.644 mW; SLVT 10.7%; 53.4% as routed
grade-top-12,2026-12-27,qpc_top_1200,signoff,37.6,0.0,6.1,0,0,4280.2,25476,whole run with --record on the slice of grade-slice-12 (a first attempt ended in error at ir since the slice's run had not finished); SIGNOFF PASS 29 checks with levels; 2297 hold buffers (1083 + 1214); power 231.706 mW; SLVT 8.9%
grade-flat-12,2026-12-27,all,flat,-1.0,-1.0,6.2,,,,,make grade-flat-timing on grade-slice-12 and grade-top-12: func SS -1.0 ps out of u_slice0 (scan_out[0] port path against the flat mean of all registers) and +3.3 ps out of u_slice2; every other group passes; hold 6.2 ps; shift clean (+4526.3 / +6.2 ps)
ci-55d326b,2026-12-27,all,ci,,,,,,,,.ci/run in a clean clone of 55d326b on a quiet machine: 1329 s (rc 0); the four sign-off runs in one make call with -j 8 each and the other steps beside them at nice 15; the single make -j7 of fec2351 took 1428 s and the runs at the command's own core count 1434 s; the aim is 1200 s
grade-eco-top-12,2026-12-27,qpc_top_1200,eco,0.6,0.0,,,0,,,ECO stage on the routed grade top (flow/qpc_top_1200/eco.tcl): every output's maximum budget raised by 25 ps; -16.0 ps before and +0.6 ps after against the raised budgets at SS with the flow's extraction; 10 buffers upsized (few-cells repair) and 17 nets routed again with no violation; flat with the flow's extraction of the top: +31.6 ps out of u_slice0 (was -1.0)
grade-top-13,2026-12-27,qpc_top_1200,signoff,39.9,0.0,4.7,0,0,4280.7,,whole run with --record after the ECO stage (4624 s at -j 8); SIGNOFF PASS 29 checks with levels; hold worst now cpl_valid into u_cpl_intake.in_valid against a new reference register; power 231.71 mW
grade-flat-13,2026-12-27,all,flat,21.6,0.0,5.8,,,,,make grade-flat-timing on grade-slice-12 and grade-top-13: func SS +21.6 ps (top group); out of the slices +31.0 +31.7 +21.9 +32.4 ps; hold +5.8 ps at FF; shift +4526.2 / +5.8 ps; every group passes
ci-d549651,2026-12-27,all,ci,,,,,,,,.ci/run under /usr/bin/time in a clean clone of d549651 beside the grade top's sign-off run: 1640 s; 17913 CPU-s (16960 user + 953 system); the other steps alone (make -j3 at 4 layout threads) took 2358 CPU-s
cpu-top-eco,2026-12-27,qpc_top_eco,bench,,,,,,,,"sign-off groups of the ECO top one at a time under /usr/bin/time at -j 8: design and bench 683 CPU-s (9:15), coverage 832 CPU-s (9:40), mutants 3132 CPU-s (15:40)"
ci-b36fc6c,2026-12-27,all,ci,,,,,,,,.ci/run under /usr/bin/time in a clean clone of b36fc6c on a quiet machine: 984 s (rc 0); 11247 CPU-s (10702 user + 545 system); the ECO top runs its design group alone; the last to end was qpc_top's mutants
release-1.2,2026-12-27,all,signoff,,,,,,,,make signoff in a clean clone of 7f553b4 with the lock beside it and build/ empty: 11692 s (195 min) rc 0; 46 steps pass; SIGNOFF PASS with the release bars at all six levels; flat timing of the three designs and the three hand-off checks pass; grade figures equal grade-slice-12 grade-top-13 grade-flat-13
ci-fb726cc,2026-12-27,all,ci,,,,,,,,.ci/run under /usr/bin/time in a clean clone of fb726cc (release 1.2 docs on main): 1013 s (rc 0); 11758 CPU-s (11189 user + 568 system)
bench-13,2026-12-27,all,bench,,,,,,,,sign-off runs with --only bench at all six levels on 88eea37 with the locked bench's reset check from the first clk edge: every run passes (qpc_top 55 s of runs at -j 2)
grade-clocks-13a,2026-12-27,qpc_top_1200,signoff,42.4,0.0,7.3,,,,,timing and crossings groups with --record on the grade top laid out with the core reset repair: FAIL clocks; port_skew func SS 63.7 ps (limit 41.7) at u_event_merge.in_data[347] (scan_out[17]); 142 of 952 port registers over; 124 of them evt_tdata
record-tops-13,2026-12-27,qpc_top,signoff,85.7,0.0,3.5,0,0,4438.9,19415,size placement routing timing and crossings groups with --record on the frozen top of c0776a8 (the ECO top the same: setup +85.65 ps); power left at the whole run's since --only counts no slice power; hold worst cpl_data[70] into u_cpl_intake.in_data[70] at FF
record-grade-top-13,2026-12-27,qpc_top_1200,signoff,8.2,0.0,9.3,0,0,4481.1,18993,size placement routing power timing and crossings groups with --record on the grade top of c0776a8; clocks pass (port skew 31.9 ps); setup worst cpl_data[19] at SS; 4942 hold buffers (2531 + 2411); 48 port register clock buffers
flat-13,2026-12-27,all,flat,20.4,0.0,7.8,,,,,"make flat-timing flat-timing-eco grade-flat-timing on the record runs of c0776a8: frozen func +28.0 / +7.8 ps, ECO +20.9 / +7.8 ps, grade +20.4 / +9.3 ps (top groups); every group passes"
grade-trial-13,2026-12-27,qpc_top_1200,layout,,,,,,,,trial layout at 4 layout threads with a 36 ps port register window and BUFx4 delay buffers: 19 buffers; worst port register -35.8 ps at the tree stage; 4798 hold buffers (2401 + 2397); not adopted
ci-32fcb87,2026-12-27,all,ci,,,,,,,,.ci/run under /usr/bin/time in a clean clone of 32fcb87 beside the first minutes of a release run (layouts and own checks): 1226 s (rc 0); 14326 CPU-s (13785 user + 541 system)
release-1.3,2026-12-27,all,signoff,,,,,,,,make signoff in a clean clone of 8dffbd1 with the lock beside it and build/ empty (started 17:31 UTC): layouts 631 s and 36 own checks pass; signoff-slices pass in 3992 s (SIGNOFF PASS with the release bars at qpc_slice 29 checks; qpc_slice-eco and qpc_slice_1200 30); the tops' runs from 19:16 UTC had 28 checks passed each and none failed at 20:44 UTC when the run was ended with the session (mutants and drc unfinished); top DEFs equal the working repository's
power-13,2026-12-27,all,signoff,,,,,,,,power group with --record at qpc_top qpc_top-eco and qpc_top_1200 of d64cd03 (4 cores each) with the three slices' whole release-bar runs of release-1.3 in build/signoff (their GDS equal to the working build's); each slice copy counts with its own run's power: 216.72 / 216.72 / 231.93 mW (release 1.2 rows 216.78 / 216.78 / 231.71); 787 / 828 / 829 s
release-1.3b,2026-12-28,all,signoff,,,,,,,,make signoff in a clean clone of d64cd03 with the lock beside it and build/ empty (started 21:03 UTC): every step passed in 14792 s; layouts 607 s; 36 own checks pass; signoff-slices 3907 s and signoff-tops 8693 s with SIGNOFF PASS at all six levels under the release bars (qpc_slice 29 checks; the other five 30); flat timing and hand-off checks pass; tops' IR drop VDD/VSS 1.23/1.50% (frozen and ECO) and 1.31/1.60% (grade); top DEFs and flat summaries equal the record runs'
ci-c4b39ca,2026-12-28,all,ci,,,,,,,,.ci/run under /usr/bin/time in a clean clone of c4b39ca on a quiet machine after the release run: 1115 s (rc 0); 14364 CPU-s (13829 user + 535 system)
tree-trials,2026-12-28,qpc_top_1200,route,,,,,,,,"clock tree and route stages of the grade and frozen tops from their release 1.3 placements in a scratch copy of the flow at 4 layout threads (scripts not kept; the unchanged flow there gave 2531 + 2411 as released): gate moves up the tree 4066 (frozen 4666); feeding registers delayed 3977 (frozen 4369); both 3317; skew bound 0 / 40 / 50 / 60 / 80 / 160 ps: 3741 / 4942 / 3583 / 2126 / 4722 / 2934 (frozen at 0 and 60: 2562 and 3410); table in the run record The top's clock tree: gated and free branches"
hold-check-13,2026-12-28,qpc_top_1200,check,,,,,,,,"make grade-check-hold-buffers HOLD_BUILD on the build of release-1.3b: slice 1530 within 1530; top 4942, 2645 over 2297: FAIL (exit 2)"
gate-balance-13,2026-12-28,all,cts,,,,,,,,"scripts/gate_balance.tcl on the tree stage databases of release-1.3b: latest clock gate registers at FF after their feeding registers +53.3 ps in the grade top (u_event_merge slice 3 entry 1; entry gates +37 to +53) and +19.1 ps in the frozen top (u_cpl_intake input gate)"
layouts-14,2026-12-28,all,layout,,,,,,,,"make layouts in the working build with the tops' skew bound at 60 ps (sources of 810bb01 but for a comment): 431 s at 8 layout threads; the three tops laid out again, slices unchanged; hold buffers frozen 2338 + 1072, grade 1127 + 999; no port register buffers at the grade top (48 in release 1.3)"
gate-balance-14,2026-12-28,all,cts,,,,,,,,"scripts/gate_balance.tcl on the tree stage databases of layouts-14: latest clock gate registers at FF +19.7 ps in the grade top and +18.5 ps in the frozen top"
grade-hold-13,2026-12-28,qpc_top_1200,route,,,,,,,,"make grade-hold HOLD_BUILD on the build of release-1.3b: 2531 + 2411; register to register 1677 + 1308 on 1850 endpoints; packet inputs 301 + 597; completions 233 + 279; scan 269 + 152"
grade-hold-14,2026-12-28,qpc_top_1200,route,,,,,,,,"make grade-hold on layouts-14: 1127 + 999 = 2126; register to register 169 + 146 on 295 endpoints; packet inputs 292 + 278; completions 134 + 91; scan 203 + 62; memory inputs 285 + 183; event stream outputs 38 + 225"
record-top-14,2026-12-28,qpc_top,signoff,61.0,0.0,9.7,0,,4421.7,19415,"placement macros grid routing power ir and the timing groups with --record on the frozen top of layouts-14 (with the slices' whole release-bar runs in build/signoff): 14 passed in 1662 s; setup worst u_ingress.c_read to head_q[53] at SS; hold worst ring_in_data[4] at FF; power 216.66 mW; drop VDD 1.23% VSS 1.50%"
record-top-eco-14,2026-12-28,qpc_top-eco,signoff,61.0,0.0,9.7,0,,4421.7,19415,"the same groups with --record on the ECO top (the frozen top's layout with the ECO slice): 14 passed in 1917 s; power 216.66 mW; drop VSS 1.50%"
record-grade-top-14,2026-12-28,qpc_top_1200,signoff,38.9,0.0,6.1,0,,4278.8,18993,"the same groups with --record on the grade top of layouts-14: 14 passed in 1707 s; setup worst evt_tready to u_event_fifo.buf_count[1] at SS; hold worst cpl_data[51] at FF; port skew 24.5 ps; power 231.66 mW; drop VDD 1.31% VSS 1.60%; 2126 hold buffers"
flat-14,2026-12-28,all,flat,17.3,0.0,9.6,,,,,"make flat-timing on the record runs of layouts-14 (FLAT_TOP_RUN build/signoff/rec31-*, each design's slice run of release 1.3, grade with its own constraints): frozen func +28.0 / +11.4 ps, ECO +20.9 / +11.1 ps, grade +17.3 / +9.6 ps (worst of all paths; the grade's setup from evt_tready to u_event_fifo.buf_count[1]); the top groups: frozen +59.5 / +13.9, grade +17.3 / +11.1; every group passes in both modes"
ci-e138b74,2026-12-28,all,ci,,,,,,,,".ci/run under /usr/bin/time at nice 19 in a clean clone of e138b74 beside the release run's own checks and slice sign-off: 2588 s (rc 0); 14461 CPU-s (13888 user + 572 system)"
release-1.4,2026-12-28,all,signoff,,,,,,,,"make signoff in a clean clone with the lock beside it and build/ empty, started 03:24 UTC at 0b98c92 and moved forward to e138b74 before its first sign-off step (the commits between change recorded figures, the run table, hand-off manifests and documents only): every step passed in 14239 s; layouts 909 s; 38 own checks pass (grade-check-hold-buffers 2126 within 2297); signoff-slices 3832 s and signoff-tops 7716 s with SIGNOFF PASS at all six levels under the release bars (qpc_slice 29 checks; the other five 30); flat timing and hand-off checks pass; top DEFs, netlists and GDS equal layouts-14; figures equal the record runs"
layouts-15a,2026-12-29,all,layouts,,,,,,,,"make layouts of b666dea with build/ empty on a new machine (about 10 min at -j5): the slice GDS, the slice LEF and the frozen, ECO and grade top GDS equal release 1.4's hand-off manifests (sha256)"
metal-space-15a,2026-12-29,qpc_top,drc,,,,,6,,,"rules/metal_space.drc run by klayout over the whole GDS of layouts-15a (4 threads, 425 s on the frozen top): frozen top M3.S.any_edge 6 markers at 3 places, each a 14 nm gap from 121.517 to 121.531 um between a top wire end and a via pad of u_slice3's supply grid (x 241.64 to 241.66, 241.70 to 241.72, 303.74 to 303.76 um); M1, M2 and M4 to M9 none; grade top none on M1 to M9 (2 threads)"
metal-space-selftest-15,2026-12-29,all,drc,,,,,,,,"python3 scripts/metal_space_selftest.py rules/metal_space.drc: pass; bad layout (14 nm at a wire end) 1 M3 marker, good layout (18 nm) none, all nine rules in both reports"
metal-space-selftest-kitfilter,2026-12-29,all,drc,,,,,,,,"the same self-test on a scratch copy of the deck whose spacing keeps only markers that touch no edge of 36 nm or less, as the kit's M*.S.1 does: FAIL (rc 1), the 14 nm gap gives no marker"
layouts-15,2026-12-29,all,layouts,,,,,0,,,"make layouts at b6b1fa7 (slice LEF with the obstructions past its outline; scripts/abstract_overhang.py added M1 5, M2 5, M3 80, M4 80, M5 80 shapes and V0 2285, V1 5970, V2 240, V3 160, V4 160 cuts): the slices unchanged; tops' placed DEFs differ only in 18 supply vias moved 11 nm; detailed route ends with no violation at each top; hold buffers frozen top 3410 and grade top 2126, as in layouts-14; the ECO slice LEF equals the frozen one"
metal-space-15,2026-12-29,qpc_top,drc,,,,,0,,,"rules/metal_space.drc over the whole frozen, ECO and grade top GDS of layouts-15 (4 threads each, side by side): no marker on M1 to M9 in any of the three"
record-top-15,2026-12-29,qpc_top,signoff,61.0,0.0,9.7,0,,4421.7,,"signoff --only placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,record --record -j 5 on the frozen top of layouts-15 (rec35-qpc_top): 14 passed, 1662 s; setup +60.951 ps at SS, hold +9.714 ps at FF; its power (26.88 mW) counted the top alone, since no run of the slice lay in the build, so runs/signoff.csv keeps record-top-14's power row"
record-top-eco-15,2026-12-29,qpc_top-eco,signoff,61.0,0.0,9.7,0,,4421.7,,"the same groups on the ECO top of layouts-15 (rec35-qpc_top_eco): 12 passed, power and ir failed for want of the ECO slice's report; setup +60.951, hold +9.714 ps; the power row stays record-top-eco-14's"
record-grade-top-15,2026-12-29,qpc_top_1200,signoff,38.8,0.0,6.3,0,,4278.9,,"the same groups on the grade top of layouts-15 (rec35-qpc_top_1200): 12 passed, power and ir failed for want of the grade slice's report; setup +38.753, hold +6.269 ps; the power row stays record-grade-top-14's"
record-power-15,2026-12-29,qpc_top,signoff,,,,,,,,"signoff --only power,ir,record --record on the three tops of layouts-15 after slice runs of power and parasitics alone: power and ir pass, but the power figure still counts the top alone (frozen and ECO 26.88 mW, grade 29.09 mW; the slices' power is only what Liberty and power.macro_mw state), so these rows were not committed"
flat-15,2026-12-29,all,flat,17.2,0.0,9.6,,,,,"make flat-timing, flat-timing-eco and grade-flat-timing on the record runs of layouts-15 and slice runs of power, parasitics and slack: frozen func +28.0 / +11.4 ps, ECO +20.9 / +11.1 ps, grade +17.2 / +9.6 ps; shift +4502.2 / +11.4 (frozen), +4492.6 / +9.6 (grade); every group passes in both modes"
drc-seed1-15a,2026-12-29,qpc_top,drc,,,,,4,,,"signoff run signoff/qpc_top.toml --only drc --seed 1 -j 4 on the frozen top of layouts-15a (release 1.4's layout) with the metal spacing deck in its configuration: SIGNOFF FAIL, drc 4 of 5 items; own/metal_space/M3.S.any_edge 4 markers at (241.71, 121.52), (241.65, 121.52), (303.75, 121.52) and one more; the kit's deck on 263 of the die's 1312 windows found nothing beyond the 16 rules that stock blocks break too; 7651 s beside other runs"
release-1.5a,2026-12-29,all,signoff,,,,,,,,"make signoff in a clean clone with build/ empty, started 04:37 UTC at b6b1fa7, moved forward to 9fd1578 at 06:30 before its first sign-off step and to 4f1b67c before its hand-off sets (the commits between change the metal spacing self-test's paths, recorded figures, the run table, pictures and documents): exit 2 after 17246 s, with steps failed and run again in the clone. Layouts 1118 s, equal to layouts-15; 38 of 39 own checks pass, metal-space-selftest FAIL (its report paths were resolved from the layout's folder), rerun at 9fd1578: pass. signoff-slices FAIL in 4808 s: qpc_slice stopped part way by a stop meant for other runs, qpc_slice-eco and qpc_slice_1200 SIGNOFF PASS (30 checks); qpc_slice run again alone (make signoff-qpc_slice, 06:50 to 07:45): SIGNOFF PASS, 29 checks. signoff-tops FAIL in 9472 s: qpc_top stopped by hand at 06:56, since its power and levels checks read the slice run then missing; qpc_top-eco and qpc_top_1200 SIGNOFF PASS (30); qpc_top run again alone with SIGNOFF_JOBS=8 (07:45 to 09:26): SIGNOFF PASS, 30 checks, setup +60.951 ps, hold +9.714 ps, 216.66 mW, IR 1.50% VSS and 1.23% VDD; grade top +38.753 / +6.269 ps, 231.66 mW, 1.60% and 1.31%. The in-run flat timing and hand-off checks read the top run while it was rewritten, so they count for nothing; after the rerun, at 4f1b67c: flat-timing, flat-timing-eco and grade-flat-timing pass (func +28.0 / +11.4, +20.9 / +11.1, +17.2 / +9.6 ps), make handoff and handoff-manifest for frozen, eco and grade, manifests committed as fd231a8, and at fd231a8 handoff-check-frozen, -eco, -grade and -selftest pass"
release-1.5b,2026-12-29,all,signoff,,,,,,,,"make signoff in a clean clone with build/ empty, started 15:23 UTC at 4f1b67c and moved forward to e52ca3e at about 18:00 while its tops' sign-off runs ran (the commits between change the hand-off manifests, the run table, a run record and documents only): every step passed in one pass, 15473 s; layouts 809 s, top and slice GDS, top DEFs and the slice LEF equal release-1.5a's; 39 own checks pass (grade-check-hold-buffers 1530 and 2126); signoff-slices 4257 s and signoff-tops 8662 s, SIGNOFF PASS at all six levels under the release bars (qpc_slice 29 checks, the other five 30), own/metal_space passing at each; frozen and ECO top +60.951 / +9.714 ps, 216.66 mW, IR 1.50% VSS and 1.23% VDD; grade top +38.753 / +6.269 ps, 231.66 mW, 1.60% and 1.31%; flat timing func +28.0 / +11.4, +20.9 / +11.1, +17.2 / +9.6 ps; handoff-check-frozen, -eco, -grade and -selftest pass against the manifests of fd231a8, the sets equal to release-1.5a's"
drc-seed1-15,2026-12-29,qpc_top,drc,,,,,,,,"signoff run signoff/qpc_top.toml --only drc --seed 1 -j 4 at nice 19 on the frozen top of release-1.5a (the seed whose windows cover the places of release 1.4's markers), beside release-1.5b: stopped by its memory guard after 6828 s, when 4 GB were left as the release's top runs began; no verdict, so it counts for nothing. Its folder held the own deck's report (no marker) and reports of all 263 windows when it stopped. Run again alone at -j 6 on release 1.5's frozen top from 19:51: stopped by hand at 20:46 with 78 of the 263 windows done, since it could not end before the work had to land; no verdict either time"
ci-f737c1f,2026-12-29,all,ci,,,,,,,,"HOME=$(mktemp -d) .ci/run in a clean clone of f737c1f: pass in 1395 s, sign-off runs and other steps exit 0, beside a 6-thread drc run of the sign-off command"
