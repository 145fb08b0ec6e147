run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
fxc_tile_01,2026-12-19,fxc_tile,58d35cb,synthesis,5,0,,,,2278.5,TAPS 20: 16114 cells (1887 flops); slack is the synthesis estimate of the layout
fxc_top_01,2026-12-19,fxc_top,58d35cb,synthesis,1,0,,,,1972.8,top's own logic with the tile as a black box: 10415 cells (4914 flops)
fxc_tile_02,2026-12-19,fxc_tile,58d35cb,detailed placement,9.5,0,,1 edge,,2481.5,TAPS 20; density 0.60 with routability-driven placement; 50.7% utilized
fxc_tile_03,2026-12-19,fxc_tile,58d35cb,detailed placement,15.8,0,,1 edge,,2496.2,TAPS 20; density 0.55 without routability-driven placement; 51.0% utilized
fxc_tile_04,2026-12-19,fxc_tile,05e2b4a,synthesis,3,0,,,,2720.3,TAPS 24: 19249 cells (2227 flops)
fxc_tile_05,2026-12-19,fxc_tile,6f11754,detailed placement,12.8,0,,,,2984.3,TAPS 24; outline 109.08 x 54.54 um; 51.6% utilized; 20306 cells with scan and repair
fxc_top_02,2026-12-20,fxc_top,fdbb909,detailed placement,-457,-2679,,,,,first placement with views of the placed tile; buffer chains across the array
fxc_top_03,2026-12-20,fxc_top,fdbb909,detailed placement,-63,-89,,,,,repair after detailed placement
fxc_top_04,2026-12-20,fxc_top,fdbb909,detailed placement,105,0,,,,,placer's own buffering off; registers out of the channels in later runs
fxc_top_05,2026-12-20,fxc_top,fdbb909,detailed placement,-162.5,-1448,,0,,,views of the routed tile (103.68 x 51.84 um); scan_en 163 ps short with a 200 ps budget
fxc_top_06,2026-12-20,fxc_top,d2b9e45,detailed placement,1.9,0,,0,,,scan pins take no time outside; die 428.27 x 264.87 um (1.62:1); static IR 1.11% of 2%
fxc_top_07,2026-12-20,fxc_top,17b027c,global route,,,,,,,stopped at pin access: 1540 tile side pins on M4 off the top's tracks; tile origins now on a 0.432 x 2.16 um grid
fxc_top_08,2026-12-20,fxc_top,17b027c,detailed route,-582.3,-70400,-8.4,1,0,4885,repair after global route added 12724 buffers over the tiles (overflow 7750 on the way); stopped in the ECO
fxc_top_09,2026-12-20,fxc_top,17b027c,ECO,61.8,0,9.4,1,0,3688,no repair after global route; ECO added 833 hold buffers; top registers' clock spread 65 ps at SS
fxc_tile_06,2026-12-19,fxc_tile,ec95659,GDS,33.6,0,10.5,0,0,3033.3,TILE_GROWTH 1.2: routed tile 52.4% utilized; under the 55 to 65% band; clock 157 ps at SS with 12 ps skew
fxc_tile_07,2026-12-20,fxc_tile,ec95659,sign-off,41.1,0,8.6,0,0,3041.6,TILE_GROWTH 1.08: outline 103.68 x 51.84 um; 58.2% utilized; SLVT 14.1%; figures from sign-off; SIGNOFF PASS
fxc_top_10,2026-12-20,fxc_top,17b027c,sign-off,88.2,0,8.4,0,0,3621.2,tree skew bound 20 ps; figures from sign-off; IR 1.51% of 2%; drc 0 non-stock markers; SIGNOFF FAIL on sdc (scan budgets of 0 ns) equiv and rtl (16 tile scan inputs) and record
fxc_top_11,2026-12-20,fxc_top,17b027c,sign-off,108.6,0,8.0,0,0,3681.7,scan chain ends 200 ps outside; timing and routing checks only; sdc passes; 2 pins over the slew limit at SS behind an ECO hold buffer
fxc_top_12,2026-12-20,fxc_top,d2fca5a,sign-off,108.6,0,8.0,0,0,3681.7,whole run on the final layout with --record; 26 passed; open: equiv and rtl (16 tile scan inputs) and electrical (2 slew pins); record failed only on its own stale pending row; IR and DRC pass
fxc_top_13,2026-12-20,fxc_top,25c1aea,sign-off,,,,0,,,new chain order with the parser change of c9c8416; sign-off without bench and drc; structure (16 nets named after scan_out ports) and electrical (mgmt_rst_n unbuffered) failed; both fixed in bb88eee
fxc_tile_08,2026-12-20,fxc_tile,24650a3,sign-off,41.1,0,8.6,0,0,3041.6,make signoff RECORD=1 from a clean checkout; same layout figures as fxc_tile_07; SIGNOFF PASS (25 passed)
fxc_top_14,2026-12-20,fxc_top,24650a3,sign-off,78.3,0,4.5,0,0,3745.9,make signoff RECORD=1 from a clean checkout (89 min); SIGNOFF PASS (28 passed); IR 1.51% of 2%; our flat clock skew at SS 107.6 ps against 100 missed; other own checks pass
fxc_top_15,2026-12-20,fxc_top,274cc7b,ECO,,,,0,,,clock tree fixed in place through the repair after it; re-run from the tree on the build of fxc_top_14; flat block skew 61.4 ps at SS (was 107.6); no sign-off run
fxc_tile_09,2026-12-20,fxc_tile,334ef59,sign-off,41.1,0,8.6,0,0,3041.6,make signoff RECORD=1 from a clean checkout; same figures as fxc_tile_08; SIGNOFF PASS (25 passed)
fxc_top_16,2026-12-20,fxc_top,334ef59,sign-off,67.5,0,8.1,0,0,3838.9,make signoff RECORD=1 from a clean checkout (90 min); SIGNOFF PASS (28 passed); all own checks pass; flat block skew 55.7 ps at SS; IR 1.51% of 2%
fxc_top_17,2026-12-20,fxc_top,187691b,ECO,,,,0,,3838.9,two layouts from one netlist at 1a9f3d1 wrote the same database at every stage; the shared hooks (187691b) moved nothing at either level; 24650a3 rebuilt gives 3745.9 um2 as fxc_top_14: the repair after the tree was taken back with the tree held
fxc_top_18,2026-12-20,fxc_top,6e6da8f,sign-off,79.1,0,5.1,0,0,3317.4,"FIFO gate per entry and row and gates placed at their flops: top own skew 18.3 ps at SS (was 50.9), block skew 29.4 ps; make signoff in the working repository: physical and timing checks pass, bench checks could not build the bench then; not a sign-off"
fxc_tile_10,2026-12-20,fxc_tile,f67dd74,sign-off,41.1,0,8.6,0,0,3041.6,"release 1.0: make signoff RECORD=1 from a clean checkout; SIGNOFF PASS (26 passed, die area goal included); same layout as fxc_tile_09"
fxc_top_19,2026-12-20,fxc_top,f67dd74,sign-off,82.0,0,1.9,0,0,3472.8,"release 1.0: make signoff RECORD=1 from a clean checkout (102 min), 9 of 9 steps pass; SIGNOFF PASS (28 passed, goals included); top skew 17.7 ps, block skew 20.3 ps at SS; hand-off built and read back"
fxc_tile_11,2026-12-20,fxc_tile,3a41c37,sign-off (drc only),,,,,0,,"sign-off's sampled DRC with seeds 1 to 6 on release 1.0's tile: with the release draw all 66 windows drawn, every run passed"
fxc_top_eco_01,2026-12-20,fxc_top_eco,e60bf21,sign-off,82.0,0,1.9,0,0,3473.2,"release 1.1 ECO on release 1.0's routed top: 3 SLVT gates, 0 cells moved, 11 nets routed again, 0 router violations; decoder path +78.7 ps at SS (first try -24.2 ps); full sign-off with --record: all checks pass but levels (stale tile report), renewed with power, ir and levels; DRC default draw and seeds 1 and 2 cover 441 of 1161 windows"
fxc_tile_12,2026-12-20,fxc_tile,1575e86,sign-off,41.1,0,8.6,0,0,3041.6,"release 1.1: make signoff RELEASE=1 from a clean clone; SIGNOFF PASS under the release bars (28 passed); equal to release 1.0's tile (GDS but for time stamps)"
fxc_top_20,2026-12-20,fxc_top,1575e86,sign-off,82.0,0,1.9,0,0,3472.8,"release 1.1 run: release 1.0's top rebuilt and signed off under the release bars (30 passed); netlist, DEF, SPEF, GDS and abstract equal to release 1.0's"
fxc_top_eco_02,2026-12-20,fxc_top_eco,1575e86,sign-off,82.0,0,1.9,0,0,3473.2,"release 1.1: make signoff RELEASE=1 from a clean clone (116 min), 14 of 14 steps pass; ECO top SIGNOFF PASS under the release bars (31 passed, frozen and goals included); every own check and the hand-off pass"
fxc_tile_lp_01,2026-12-21,fxc_tile_lp,28164f4,sign-off,16.4,0,9.6,0,0,3106.6,"release 1.2 tile, attempt 2 of 3 at the power goal: netlist synthesized for power, laid out at release 1.1's outline, threshold swap by slack; SIGNOFF OPEN on power_mw 11.821 against 11.0 (attempt 1 12.011, attempt 3 11.840); run with --record"
fxc_top_lp_01,2026-12-21,fxc_top_lp,28164f4,sign-off,20.5,0,1.9,0,0,3473.2,"release 1.2 top: release 1.1's ECO top with 16 faster and 2,391 slower threshold twins and release 1.2's tile; frozen 0 added, removed or moved; SIGNOFF OPEN on power_mw 151.80 against 141.3 and on the tile's verdict; run with --record"
fxc_tile_lp_02,2026-12-21,fxc_tile_lp,b98828a,sign-off,16.4,0,9.6,0,0,3106.6,"release 1.2: make signoff RELEASE=1 from a clean clone; SIGNOFF FAIL under the release bars on the open power goal alone (11.821 mW against 11.0, 27 passed); figures equal to fxc_tile_lp_01"
fxc_top_lp_02,2026-12-21,fxc_top_lp,b98828a,sign-off,20.5,0,1.9,0,0,3473.2,"release 1.2: make signoff RELEASE=1 from a clean clone (107 min); SIGNOFF FAIL under the release bars on the open power goal (151.80 mW against 141.3) and the tile's verdict (29 passed); frozen 0 changes; hand-off built unsigned; release 1.1 rebuilt 18 of 18 equal"
fxc_tile_lp_03,2026-12-21,fxc_tile_lp,6aa739a,sign-off,16.4,0,9.6,0,0,3106.6,"release 1.2 tile after the context repair (two OR2 cells on the paths that the top's constants block take SLVT); SIGNOFF OPEN on power_mw 11.821 against 11.0 alone; run with --record"
fxc_top_lp_03,2026-12-21,fxc_top_lp,6aa739a,sign-off,20.5,0,1.9,0,0,3473.2,"release 1.2 top with the repaired tile, DEF unchanged; SIGNOFF OPEN on power_mw 151.80 against 141.3 and the tile's verdict; view against flat timing now within 23.5 ps at every corner; run with --record"
fxc_tile_lp_04,2026-12-21,fxc_tile_lp,0fa1a99,sign-off,16.4,0,9.6,0,0,3106.6,"release 1.2 after the context repair: make signoff RELEASE=1 from a clean clone; SIGNOFF FAIL under the release bars on the open power goal alone (11.821 mW against 11.0, 27 passed); figures equal to fxc_tile_lp_03"
fxc_top_lp_04,2026-12-21,fxc_top_lp,0fa1a99,sign-off,20.5,0,1.9,0,0,3473.2,"release 1.2 after the context repair: make signoff RELEASE=1 from a clean clone (82 min); SIGNOFF FAIL under the release bars on the open power goal (151.80 mW against 141.3) and the tile's verdict (29 passed); every own check passes; hand-off built unsigned; release 1.1 rebuilt 18 of 18 equal"
fxc_tile_13,2026-12-22,fxc_tile,96579a9,sign-off,18.0,0,8.4,0,0,2595.4,"release 2.0 tile, first sign-off: 20 taps, outline derived again (96.12 x 48.06 um), power recovery of release 1.2; SIGNOFF FAIL on record alone (release 1.1's figures), 27 passed; 9.72 mW"
fxc_top_20,2026-12-22,fxc_top,96579a9,sign-off,32.9,0,3.9,0,0,3686.6,"release 2.0 top, first sign-off: array packed inside the frozen outline; SIGNOFF FAIL on clocks (slew 66.1 ps at TT, 35 pins over 60), levels (tile not passed) and record; runs/fxc_top_21.rst"
fxc_tile_14,2026-12-22,fxc_tile,4d9731b,sign-off,18.2,0,8.4,0,0,2595.4,"release 2.0 record run (make signoff RECORD=1): SIGNOFF PASS, 27 passed; 9.729 mW; runs/fxc_top_21.rst"
fxc_top_21,2026-12-22,fxc_top,4d9731b,sign-off,16.6,0,7.9,0,0,3552.6,"release 2.0 record run: registers held through the repair behind the tree, last setup repair and swap on extracted wires; SIGNOFF PASS, 29 passed; 127.83 mW; our top-checks failed on the keep-out size rule and a missing target (mended in f9441e8)"
fxc_tile_15,2026-12-22,fxc_tile,d1c2741,sign-off,18.2,0,8.4,0,0,2595.4,"release 2.0 rehearsal: make signoff RELEASE=1 from a clean clone; SIGNOFF PASS under the release bars, 28 passed; figures equal to fxc_tile_14; runs/fxc_top_23.rst"
fxc_top_22,2026-12-22,fxc_top,d1c2741,sign-off,16.6,0,7.9,0,0,3552.6,"release 2.0 rehearsal: SIGNOFF PASS under the release bars, 30 passed; DEFs equal to the record run's; make signoff 6 passed, 1 failed (top-checks, on check-sync-jitter-bad alone; mended in 2cc00f7); runs/fxc_top_23.rst"
fxc_tile_16,2026-12-22,fxc_tile,07a4163,sign-off,18.2,0,8.4,0,0,2595.4,"release 2.0: make signoff RELEASE=1 from a clean clone; SIGNOFF PASS under the release bars, 28 passed; figures equal to fxc_tile_14; mutants 30 of 30, control 19 of 20; runs/fxc_top_23.rst"
fxc_top_23,2026-12-22,fxc_top,07a4163,sign-off,16.6,0,7.9,0,0,3552.6,"release 2.0: SIGNOFF PASS under the release bars, 30 passed; every step of make signoff passed (second invocation, layouts reused); 127.83 mW; runs/fxc_top_23.rst"
