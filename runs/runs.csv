run,date,commit,stage,builder_bytes,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first-placement,2026-12-21,fb1066e,place,32,59373,10667.5,53,-551.3,-962.9,,,,scan hops between domains timed as functional paths (clk_mac -551.3 and clk_ahb -411.6)
scan-hop-bounds,2026-12-21,940a37c,place,32,59373,10667.5,53,0.0,0.0,,,,worst group slack clk_core +1.6 on ideal clocks
scan-hop-bounds,2026-12-21,940a37c,cts,32,67983,11817.4,55,0.0,0.0,5.6,,,core tree 172 to 386 ps with derates; LVT tree buffers
builder-16,2026-12-21,940a37c,cts,16,66285,11737.7,55,0.0,0.0,5.5,,,synthesis 53306 cells against 53458 at 32 bytes
grid-over-macros,2026-12-21,6827d00,place,32,60979,10919.9,53,-35.7,-187.0,,,,drop 2.04% VDD and 2.15% VSS at 94 mW
slvt-tree,2026-12-21,3e0410c,place,32,61438,10970.5,53,-45.0,-122.0,,,,ideal clocks; u_fetch.head to reserve_used
slvt-tree,2026-12-21,3e0410c,cts,32,70701,12192.0,55,0.0,0.0,5.1,,,core tree 301 to 326 ps and 25 ps skew without derates
both-mode-hold,2026-12-21,91460a1,place,32,60391,10918.3,53,0.0,0.0,,,,RTL at b7d5f59; clk_core +32.5 on ideal clocks after setup repair
both-mode-hold,2026-12-21,91460a1,cts,32,69235,12035.1,55,0.0,0.0,5.4,,,core tree 292 to 317 ps and 25 ps skew without derates
both-mode-hold,2026-12-21,91460a1,hold,32,73326,12398.7,55,0.0,0.0,5.9,,,10013 hold cells in both modes at both corners (6.9% of cell area)
both-mode-hold,2026-12-21,91460a1,route,32,76333,12657.5,56,0.0,0.0,5.9,0,0,slacks on global-route estimates; no router violation
routed-repair,2026-12-21,5bc0692,route,32,77692,12759.7,56,0.0,0.0,7.7,0,0,repair on extracted wires after detailed routing; setup +11.4 ps on extracted wires; 14379 hold cells (9.5% of cell area)
balanced-trees,2026-12-21,0aed402,cts,32,69685,12078.2,55,0.0,0.0,5.3,,,all four trees 290 to 318 ps; short trees delayed by 7 to 10 cells at the root
balanced-trees,2026-12-21,0aed402,hold,32,70603,12155.5,55,0.0,0.0,,,,7106 hold cells (4.9%) against 10013 (6.9%) without the delayed roots
balanced-trees,2026-12-21,0aed402,route,32,74929,12505.7,55,0.0,0.0,9.1,0,0,11432 hold cells (7.6%); setup +31.8 ps on extracted wires
rtl-freeze,2026-12-21,761bab8,place,32,63823,11539.4,53,0.0,0.0,,,,RTL frozen; core 303.480 by 190.080 um; ideal clocks
rtl-freeze,2026-12-21,761bab8,route,32,75818,12667.0,55,0.0,0.0,8.3,0,0,whole sign-off signoff-whole-1: setup +79.3 ps; drop 5.49% VDD and 6.50% VSS against 3%
grid-5.4,2026-12-21,ea7b005,place,32,63860,11541.4,53,0.0,0.0,,,,M8 and M9 straps every 5.4 um; placed drop 1.98% VDD and 1.75% VSS
grid-5.4,2026-12-21,ea7b005,route,32,76189,12703.4,55,0.0,0.0,5.6,0,0,whole sign-off signoff-whole-2: SIGNOFF PASS; setup +107.0 ps; drop 2.49% VDD and 2.72% VSS
trees-hold-1,2026-12-21,5ef2bca,trim,32,,12302.4,54,0.0,0.0,5.1,0,0,"clusters of 16 under BUFx12, gates SLVT, hold repaired where it misses and trimmed; 4,398 hold buffers (3.06%); setup +65.0 ps (flow); sign-off layout-1 failed slew on 28 scan enable pins"
trees-hold-2,2026-12-21,e065575,trim,32,,12232.4,54,0.0,0.0,5.1,0,0,"placement repairs slew with scan_en free and 20% margin; 3,955 hold buffers (2.70%); setup +71.1 ps (flow); sign-off layout-2 failed slew on 10 scan enable pins"
trees-hold,2026-12-21,134e8b6,place,32,,11539.4,53,0.0,0.0,,,,"second slew repair on the legal placement, scan enable tree kept; ideal clocks"
trees-hold,2026-12-21,134e8b6,route,32,,12381.4,54,0.0,0.0,5.1,0,0,"5,428 hold buffers (3.65%) before the trim"
trees-hold,2026-12-21,134e8b6,trim,32,68684,11977.2,54,0.0,0.0,2.9,0,0,"whole sign-off signoff-whole-3: SIGNOFF PASS; setup +113.5 ps; hold +2.9 ps; 3,964 hold buffers (2.71%); drop 2.50% VDD and 2.64% VSS; cells and area as the sign-off counts them"
eco1-whole-1,2026-12-22,137eb1d,fill,32,70001,12164.9,54,0.0,0.0,2.9,0,0,"ECO 1 layout before the clock gate rename, whole sign-off: SIGNOFF FAIL on equiv alone (a kept clock gate paired with an unrelated namesake), 46 minutes"
eco1-whole-2,2026-12-22,a4a5337,fill,32,,,,,,,,,"whole sign-off of the ECO 1 layout stopped by the out-of-memory killer 30 minutes in, with three sign-off runs at once; no verdict"
eco1-whole-3,2026-12-22,8748c0a,fill,32,,,,,,,,,"whole sign-off of the ECO 1 layout stopped by a machine shutdown; no verdict"
eco1-whole-4,2026-12-22,8748c0a,fill,32,70001,12164.9,54,0.0,0.0,2.9,0,0,"whole sign-off of the ECO 1 layout: SIGNOFF OPEN on the nets_rerouted goal alone (4,616 against 3,000), 28 passed; setup +46.6 ps; hold +2.9 ps; 168.4 mW; cells added 1,735, removed 418, resized 181, moved 0; 60 minutes"
eco1-checks,2026-12-22,8748c0a,fill,32,,,,,,,,,"own scripts on the ECO 1 layout: views, eco1-equiv-synth and eco1-equiv-synthesis EQUIVALENT, floorplan 93 of 93, scan shift 16 of 16, xprop 2 of 2, targets 35 met, compare_views PASS, check_view_sdc FAIL (+2.4 and +11.5 ps)"
ci-clone,2026-12-22,8748c0a,place,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 12 minutes 30 seconds; release 1.0 lock, design, bench, coverage and mutants, ECO 1 lock, design and bench, the flow to placement, equivalence and the early sign-off"
eco1-clean-2,2026-12-22,f6ce0ad,fill,32,70001,12164.9,54,0.0,0.0,2.9,0,0,"make signoff from a clean checkout, 95 minutes: both DEFs byte for byte as the working copy; release 1.0 SIGNOFF PASS (29 passed), ECO 1 SIGNOFF FAIL at the release bars on the nets_rerouted goal alone; own-script misses check_view_sdc on both and eco1-equiv-rtl"
eco1-trial-1,2026-12-22,f660630+trial,fill,32,,,,,,,,,"trial ECO 1 layout, not released (eco_cones --rewire, one scan anchor a chain): cells added 1,241, removed 96, resized 100, moved 0; flow count 2,787 nets; signoff --only frozen on a scratch configuration: nets_rerouted 3,018 against 3,000, placement and listed failed on the release exceptions; func setup +13.9 ps in the flow timer; no other check run"
eco1-whole-5,2026-12-22,f377414,fill,32,,,,,,,,,"whole sign-off of the first rewired ECO 1 layout, stopped after 38 minutes: equiv and rtl FAIL, 8 u_decode.spare_age registers' next states differ (the rewiring let an old net stand in for a new one that depends on the new registers); all checks before them passed; eco1-equiv-synth INCONCLUSIVE on the same layout"
eco1-whole-6,2026-12-22,e3ebfe8,fill,32,69621,12139.1,54,0.0,0.0,2.9,0,0,"whole sign-off of the ECO 1 layout: SIGNOFF FAIL on goals alone, because signoff/pending still listed nets_rerouted, which passed at 2,342; 28 passed; setup +49.5 ps; hold +2.9 ps; 167.7 mW; cells added 1,048, removed 111, resized 1, moved 0; 42 minutes"
eco1-whole-7,2026-12-22,d0967eb,fill,32,69621,12139.1,54,0.0,0.0,2.9,0,0,"whole sign-off of the ECO 1 layout with --record: SIGNOFF PASS, 29 passed; goals nets_rerouted 2,342 of 3,000, cells added 1,048 of 1,800, removed 111 of 500, moved 0; setup +49.5 ps SS; hold +2.9 ps FF; mutants 27/30 and 16/20, survivors 6, 8, 11, 91, 98, 107, 109; 44 minutes"
eco1-checks-2,2026-12-22,e3ebfe8,fill,32,,,,,,,,,"own scripts on the ECO 1 layout: eco1-equiv-synth and eco1-equiv-synthesis EQUIVALENT, eco1-equiv-rtl INCONCLUSIVE (listed miss), floorplan 93 of 93, scan shift 16 of 16, xprop 2 of 2, targets 35 met, compare_views PASS, check_view_sdc FAIL (+8.264 and +14.180 ps, listed miss)"
eco1-clean-3,2026-12-22,3b0e6fa,fill,32,69621,12139.1,54,0.0,0.0,2.9,0,0,"make signoff from a clean checkout, 71 minutes: both DEFs and synthesized netlists byte for byte as the working copy; release 1.0 SIGNOFF PASS (28 passed) and ECO 1 SIGNOFF PASS (29 passed) at the release bars, lock not applicable in that folder (passed in a second clean checkout beside the lock, a26880e); own-script misses check_view_sdc on both and eco1-equiv-rtl"
ci-clone-2,2026-12-22,a26880e,place,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 8 minutes 53 seconds; release 1.0 design, bench, coverage and mutants, ECO 1 design and bench, the flow to placement, equivalence and the early sign-off; lock not applicable in that folder"
fast-on-11,2026-12-22,f37af8b+sdc,fill,32,69621,12139.1,54,-84.9,-7029.0,2.9,,,"release 1.1's routed layout timed with the grade's limits and constraints at CORE_PERIOD_PS = 750 (scratch configuration, timing, power and ir only): setup -84.9 ps at SS, 208 failing endpoints, 163 of them in the decoder's select trees (fast-gap); 193.2 mW; drop VSS 3.07%, VDD 2.84%"
fast-p1,2026-12-22,f563615,trim,32,,12131,54,0.0,0.0,2.4,0,0,"first grade layout, release 1.1's grid: timing, layout and frozen groups; setup +25.2 ps SS, hold +2.4 ps; 193.5 mW; ir FAIL, VSS 3.07% at a clock leaf under the middle M7 band; frozen 4 of 4"
fast-grid-m7,2026-12-22,f563615+trial,trim,32,,,,,,,0,0,"trial grid, M7 at 5.4 um a net, laid out at 3 threads: power and ir checks only, VSS 2.75%, VDD 2.28%, 194.2 mW; routed with no violation"
fast-grid-m7m6,2026-12-22,f563615+trial,trim,32,,,,,,,0,0,"trial grid, M7 at 5.4 um and M6 at 0.416 um, laid out at 4 threads: power and ir checks only, VSS 2.41%, VDD 2.15%, 193.4 mW; routed with no violation; taken for the grade"
fast-whole-1,2026-12-22,3503e70,trim,32,69451,12106.5,54,0.0,0.0,3.5,0,0,"whole sign-off of the grade with --record, crossing bounds at three quarters of the period, RVT synchronizers: SIGNOFF PASS, 29 passed; setup +47.5 ps SS; hold +3.5 ps FF; 193.4 mW; VSS 2.41%; mutants 26/30 and 16/20, survivors 5, 6, 8, 11, 91, 98, 107, 109; 34 minutes"
fast-whole-2,2026-12-22,6e5999b,trim,32,,12260,,0.0,0.0,2.7,0,0,"whole sign-off of the grade with crossing bounds at half the period and SLVT synchronizers: SIGNOFF FAIL on electrical alone, the four reset ports met their synchronizers with no buffer because the swap came before the port buffering; 28 passed; setup +49.6 ps SS; 193.8 mW; frozen 5 of 5 with the M9 straps"
fast-p3,2026-12-22,452650f,trim,32,,,,,,,,,"timing and frozen groups on the final grade layout: frozen 5 of 5, parasitics, electrical 13 of 13, corners and slack passed; stopped by hand after them"
fast-checks-3,2026-12-23,4f9593b,trim,32,69381,12214.1,52,,,4.7,0,0,"own scripts on the final grade layout in the working copy: targets 35 met (hold buffers 2.26%, worst scene 1.77% shift FF; SLVT 12.3%; insertion at most 331.9 ps); views built; crossing margins and MTBF by scripts/crossing_lead (crossings-lead-fast)"
fast-whole-3,2026-12-23,8d93b2f,trim,32,70082,12244.8,54,0.0,0.0,2.5,0,0,"whole sign-off of the final grade layout (DEF bee5dbd9) with --record: SIGNOFF PASS txp_fast, 29 passed; setup +51.1 ps SS; hold +2.5 ps FF; 194.3 mW; VSS 2.48%, VDD 2.15%; mutants 26/30 and 16/20; 36 minutes"
fast-clean-1,2026-12-23,4f9593b,trim,32,,,,,,,,,"make signoff from a clean checkout beside the lock: all three DEFs and synthesized netlists byte for byte as the working copy; 1.0 SIGNOFF PASS (29 passed) and 1.1 SIGNOFF PASS (30 passed) at the release bars; the grade's step SIGNOFF ERROR (--release with --record refused); eco1-equiv-rtl INCONCLUSIVE; every other own check passed on the three layouts"
ci-clone-3,2026-12-23,6522b6d,place,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 11 minutes 3 seconds, beside the fast-clean-2 sign-off run; release 1.0 design, bench, coverage and mutants, ECO 1 and fast grade design and bench, the flow to placement, equivalence and the early sign-off; lock not applicable in that folder"
fast-clean-2,2026-12-23,4d6312e,trim,32,70082,12244.8,54,0.0,0.0,2.5,0,0,"the grade step of make signoff run again by hand in the clean checkout of fast-clean-1, on its own layout (DEF bee5dbd9), after the recipe fix: signoff run signoff/txp_fast.toml -j 8 --release: SIGNOFF PASS txp_fast, 30 passed, lock, frozen and record passing; 32 minutes"
fast-insertion-1,2026-12-23,6e5999b,trim,32,,,,,,,,,"make fast of commit 6e5999b rebuilt in a scratch worktree (DEF 2cd430c4): its stage lines and layout targets match the original layout; clk_core insertion 290.0 ps at SS"
fast-insertion-2,2026-12-23,4f9593b,trim,32,,,,,,,,,"scripts/targets on the layouts of 6e5999b and the final grade (bee5dbd9): clk_core insertion 290.0 and 330.3 ps at SS"
fast-insertion-3,2026-12-23,4f9593b,trim,32,,,,,,,,,"scripts/clock_paths.tcl on both layouts: first branch output 64.7 and 101.5 ps, path below it 225.3 and 228.8 ps; the rise lies in the trunk"
fast-insertion-4,2026-12-23,4f9593b,cts,32,,,,,,,,,"tree builder alone on both placements with variants: 290.5 to 323.6 ps on the earlier placement, 329.0 to 334.0 ps with a two-way first branch on the final one"
eco1-equiv-rtl-chained-1,2026-12-23,f3a5467,fill,32,,,,,,,,,"routed release 1.1 netlist against the patched RTL, chained through the patched synthesized netlist (make eco1-equiv-rtl, working copy of f3a5467): EQUIVALENT, 118 s of the checker on 4 threads"
eco1-equiv-rtl-broken-1,2026-12-23,f3a5467,fill,32,,,,,,,,,"the same chained run on a copy with eco1_g_21 made OA221: no proof (exit 2) after 752 s, the target fails"
eco2-before,2026-12-23,77bee49,fill,32,69621,,,,,5.1,,,"release 1.1's routed database timed at release 1.3's constraints (CORE_PERIOD_PS 888.9), six scenes: no crossing path within 10 ps of the 444.45 ps bounds (longest clk_core to clk_mac, 55.2 ps to spare); stage paths' worst hold 5.5 ps; 564 pins within 45 ps of hold"
eco2-time,2026-12-23,77bee49,swap,32,69621,,,,,-10.7,,,"after the swap of 195 synchronizer flops to SLVT: hold -5.3 ps SS, -8.9 TT, -10.7 FF (4, 7 and 11 endpoints a mode), all on scan hops; setup unchanged"
eco2-layout-1,2026-12-23,23104be,fill,32,69648,,,,,5.1,,0,"make eco2: 27 hold cells (26 HB1xp67, 1 HB2xp67) on scan hops in one round, 54 nets routed again, 0 routing violations; flow hold 16.3 ps SS, 10.8 TT, 5.1 FF; DEF 5df5b633"
eco2-q1,2026-12-23,23104be,fill,32,69648,,,,,,,,"signoff --only frozen,goals,slack,crossings -v: slack 36 of 36, crossings 12 of 12, goals of the change met; frozen fails 13 exceptions that match no change without the netlist kept"
eco2-q3,2026-12-23,23104be,fill,32,69648,,,,,,,,"signoff --only frozen with the netlist kept and the 20 fed successors listed: 8 of 8, 0 changes, 242 allowed"
eco2-whole-1,2026-12-23,d243545,fill,32,69648,12140.6,,49.5,0.0,2.9,0,0,"whole sign-off of release 1.3 with --record: SIGNOFF PASS txp_eco2, 29 passed; frozen 8 of 8; goals met (added 27, removed 0, moved 0, resized 195, rerouted 55); 167.7 mW; drop 2.64%; mutants 27/30 and 16/20; 34 minutes"
eco2-mtbf-1,2026-12-23,760fb22,fill,32,,,,,,,,,"make eco2-mtbf on eco2-whole-1: MTBF into clk_core 7.3e21 s at SS (release 1.1 3.9e5 s), clk_host 1.2e29 s; every domain over 3.2e11 s at SS and TT; smallest flag slack 612.6 ps"
eco2-checks-1,2026-12-23,f3a5467,fill,32,,,,,,,,,"own checks of release 1.3: eco2-equiv EQUIVALENT against release 1.1's routed netlist; scan 16/16; xprop 2/2; floorplan 93/93; targets 35 met; compare_views PASS; check_view_sdc PASS; crossing bounds 8 of 8"
ci-clone-4,2026-12-23,7a98f6c,place,32,,,,,,,,,".ci/run in a fresh clone beside the lock with an empty HOME and env -i: passed in 11 minutes 54 seconds, beside the layout steps of eco2-clean-1; lock, design, bench, coverage and mutants of release 1.0, lock, design and bench of ECO 1 and the fast grade, lock and design of ECO 2, the flow to placement, equivalence, the early sign-off and the floorplan check"
eco2-clean-1,2026-12-23,7a98f6c,fill,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, exit 0 in 1 h 51 min: four DEFs byte for byte (95146e0d, 3f251e60, bee5dbd9, 5df5b633); SIGNOFF PASS txp 29, txp_eco1 30, txp_fast 30, txp_eco2 30 at the release bars, lock and record passing in each; every own script passed on all four layouts, eco1-equiv-rtl proved as a chain"
compact-1,2026-12-23,a786fa8,trim,32,,,65,76.5,0.0,2.1,136,0,"first layout of the compact derivative on the chip's allotment (die 277.020 by 172.800 um, 47,869 um2, 624 rows; starting utilization 65.4%) with release 1.3's grid: placement wns 0 on ideal clocks; global route 136 gcell edges over the adjusted capacity, all with free tracks; detailed route 0 violations; placed drop estimate VDD 1.30%, VSS 1.78%"
compact-p1,2026-12-23,a786fa8,trim,32,,12155,,76.5,0.0,2.1,,,"signoff --only lock,frozen,goals,layout,timing on compact-1: ir FAIL VSS 3.38% and VDD 2.91% at the state macro under M7 band 0; goals ERROR (bench figures not measured without the bench); the rest passed; 168.05 mW"
compact-grid-a,2026-12-23,cf249ff+trial,trim,32,,,,,,,,,"trial grid M7 at 5.4 um, M6 at 0.416 um, laid out at 4 threads: signoff --only power,ir VDD 1.96%, VSS 2.53%; taken"
compact-grid-b,2026-12-23,cf249ff+trial,trim,32,,,,,,,,,"trial grid M7 at 5.4 um, M6 at 0.544 um, laid out at 4 threads: signoff --only power,ir VDD 1.66%, VSS 2.46%; not taken (0.07 points on VSS)"
compact-2,2026-12-23,cf249ff,trim,32,,,65,74.0,0.0,5.1,131,0,"final grid: make compact from the floorplan to GDS in 3 min 23 s; placed drop estimate VDD 0.89%, VSS 1.47%; the flow's own route figures (setup 74.0, hold 5.1 ps)"
compact-whole-1,2026-12-23,cf249ff,trim,32,,,,,,-1.1,,,"whole run with --record on compact-2, stopped by hand after slack FAIL: hold shift FF -1.08 ps, host_rx_tdata[199] to u_host_rx.in_data_q[199], 29 of 40,269 ends; nothing recorded"
compact-hold-eco,2026-12-23,e87e782,hold_eco,32,,,,,,5.1,,0,"hold ECO on the trimmed database, shift mode alone at FF: 301 ends under 5 ps, 258 hold buffers, 44 resized, 610 nets routed again, 0 violations; worst shift FF hold +5.10 ps in the flow's timing; DEF bf3800fd"
compact-whole-2,2026-12-23,e87e782,hold_eco,32,70878,12265.2,68,80.5,0.0,1.8,,0,"whole sign-off of release 1.4 with --record: SIGNOFF PASS txp_compact, 29 passed; die 47,869 um2 (goal at most 47,870); frozen 2 of 2 against 1.3; VDD 1.96%, VSS 2.53%; 168.16 mW; mutants 27/30 and 16/20; 33 minutes"
compact-checks-1,2026-12-23,e87e782,hold_eco,32,70177,12234.6,65,,,5.1,,,"own scripts on release 1.4 in the working copy: floorplan check 99 of 99 with the abstract and both probes failing as they should; targets 35 met (hold buffers 2.20% worst scene, 2.79% all; SLVT 9.3%; insertion at most 286.6 ps); scan shift 16 of 16; reset check 2 of 2; compact-equiv EQUIVALENT; crossing bounds 8 of 8; compare_views and check_view_sdc PASS"
compact-mtbf-1,2026-12-23,a9d2ef4,hold_eco,32,,,,,,,,,"make compact-mtbf on compact-whole-2: MTBF into clk_core 1.8e23 s at SS (1.9e44 s at TT), clk_host 9.5e28 s, clk_ahb 6.6e70 s, clk_mac 1.1e92 s; 8 of 8 over 3.2e11 s at SS and TT; smallest flag slack 617.3 ps"
ci-clone-5,2026-12-23,a9d2ef4,place,32,,,,,,,,,".ci/run in a fresh clone beside the lock with an empty HOME and env -i: passed in 13 minutes 15 seconds, beside the layout steps of compact-clean-1; lock and design of all five configurations, release 1.0's bench, coverage and mutants, the flow to placement with its checks, equivalence, early sign-off and floorplan check, and the compact derivative's floorplan to placement with its floorplan check (89 passed) and early sign-off"
compact-clean-1,2026-12-23,a9d2ef4,hold_eco,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, exit 0 in 2 h 35 min: checksums of the 1.0 to 1.3 DEFs OK (95146e0d, 3f251e60, bee5dbd9, 5df5b633), release 1.4's DEF bf3800fd as signed off; SIGNOFF PASS txp 29, txp_eco1, txp_fast, txp_eco2 and txp_compact 30 each at the release bars, lock and record passing in each; every own script passed on all five layouts (floorplan 94 of 94 for 1.0 to 1.3, 100 of 100 for 1.4 with both probes failing as they must)"
trial-1,2026-12-24,bed2676,trim,32,,,,46.3,0.0,2.3,,,"release 1.3's source laid out on release 1.3's die and pins from outline/pins.tsv at CORE_PERIOD_PS 888.9 with SLVT synchronizers; signoff --only frozen,slack,electrical: frozen 5 of 5 against release 1.3's routed DEF; whole run 26 passed, lock, rtl and mutants failed because the tree's RTL changed during the run"
trial-2,2026-12-24,bf7fca4,hold_eco,32,,,,64.6,0.0,3.9,,,"four of the seven mends: signoff --only slack read hold -5.0 ps in shift at FF at scan_in[6] into u_arbiter on the trimmed layout; the hold ECO stage (2 cells, 4 nets) gave +3.9 ps"
trial-3,2026-12-24,7b243c8,hold_eco,32,,,,41.1,0.0,1.7,,,"the mended source; signoff --only slack,electrical PASS; routed DEF 3c1bfb48, the same bytes as mend-whole-1's layout"
r10-probe,2026-12-24,5de57b8,,32,,,,,,,,,"release 1.0's decoder in a copy of the patched source with the mended testbench: bulk (5 of 773 frames broken), errors, reset_mac, inline_latency and preempt fail with every directed case's message"
mend-whole-1,2026-12-24,fad8b9f,hold_eco,32,73374,12599.6,55,41.1,0.0,1.7,,0,"whole sign-off of release 1.5 with --record: SIGNOFF PASS txp_mend, 29 passed; frozen 5 of 5 against release 1.3; VDD 2.52%, VSS 2.64%; 169.16 mW; mutants 26/30 and 16/20; coverage 97.88/97.43%; 40 minutes at -j 11"
mend-checks-1,2026-12-24,fad8b9f,hold_eco,32,72677,,,,,5.1,,,"own scripts on release 1.5 in the working copy: equiv EQUIVALENT; floorplan check 94 of 94 with the abstract; scan shift 16 of 16; reset check 2 of 2; targets 35 met (hold buffers 2.31% worst scene, 2.91% all; SLVT 10.3%; insertion at most 281.1 ps); compare_views and check_view_sdc PASS; crossing bounds 8 of 8; arbiter probe; bench-widths 48 of 48; mend-probe 18 of 18"
mend-mtbf-1,2026-12-24,fad8b9f,hold_eco,32,,,,,,,,,"make mtbf on mend-whole-1: MTBF into clk_core 7.5e21 s at SS (5.3e42 s at TT), clk_host 1.1e29 s, clk_ahb 6.6e70 s, clk_mac 6.9e91 s; 8 of 8 over 3.2e11 s at SS and TT; smallest flag slack 643.2 ps"
ci-clone-6,2026-12-24,fad8b9f,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i: passed in 13 minutes 54 seconds; release 1.5 design, bench, coverage and mutants (lock not applicable outside the lock's folder), the flow to global placement with its checks, equivalence, early sign-off and floorplan check (83 passed)"
mend-clean-1,2026-12-24,7a1435f,hold_eco,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, exit 0 in 3,204 s: release 1.3 rebuilt at 37a9f07 with its DEF at 5df5b633, release 1.5 DEF 3c1bfb48 as signed off; SIGNOFF PASS txp_mend 30 passed at the release bars, lock 2 of 2 and record 18 of 18; every own script passed (mend probe 18 of 18, bench-widths 48 of 48)"
drop-probe-1,2026-12-24,8de37c9,,32,,,,,,,,,"release 1.6's source in the simulator: preempt at 32 and 16 bytes seeds 1 to 12 pass; the twelve runs at both widths seeds 1 to 4, 96 of 96; preempt, bulk, errors and workload at both widths seeds 5 to 24 pass but errors at 32 bytes seed 22 (drain just past the 10 us wait, as on release 1.5's source)"
drop-whole-1,2026-12-24,04dd7d7,hold_eco,32,,12611.7,,46.0,0.0,2.9,,0,"whole sign-off with both mends before the least-lead rule: SIGNOFF PASS txp_mend, 29 passed; DEF 0ffe996d; 168.52 mW; superseded, since the merged source failed preempt at 16 bytes seed 2"
drop-whole-2,2026-12-24,f5c361c,hold_eco,32,72906,12533.9,55,52.9,0.0,2.2,,0,"whole sign-off of release 1.6 with --record: SIGNOFF PASS txp_mend, 29 passed; frozen 5 of 5 against release 1.3; VDD 2.52%, VSS 2.65%; 168.90 mW; mutants 26/30 and 16/20; coverage 97.90/97.45%; DEF ea77e101; 41 minutes at -j 11"
drop-checks-1,2026-12-24,d185d87,hold_eco,32,72209,,,,,,,,"own scripts on release 1.6 in the working copy: equiv EQUIVALENT; floorplan check 94 of 94 with the abstract; scan shift 16 of 16; reset check 3,064 outputs; targets 35 met (hold buffers 1.97% worst scene, 2.61% all; SLVT 9.6%; insertion at most 291.4 ps); compare_views PASS; check_view_sdc FAIL at +4.8 ps before the set-apart change, PASS after it (14.2 ps set apart); crossing bounds 8 of 8; arbiter probe; bench-widths 48 of 48; mend-probe 21 of 21"
drop-mtbf-1,2026-12-24,f5c361c,hold_eco,32,,,,,,,,,"make mtbf on drop-whole-2: MTBF into clk_core 1.5e23 s at SS (1.9e44 s at TT), clk_host 3.8e28 s, clk_ahb 1.4e71 s, clk_mac 9.5e91 s; 8 of 8 over 3.2e11 s at SS and TT; smallest flag slack 617.4 ps"
ci-clone-7,2026-12-24,51a5d8d,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i: passed in 16 minutes 58 seconds beside drop-clean-1; release 1.6 design, bench, coverage and mutants (lock not applicable outside the lock's folder), the flow to global placement with its checks, equivalence, early sign-off and floorplan check (83 passed)"
drop-clean-1,2026-12-24,51a5d8d,hold_eco,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, exit 0 in 3,410 s beside ci-clone-7: release 1.3 rebuilt at 37a9f07 with its DEF at 5df5b633, release 1.6 DEF ea77e101 as signed off; SIGNOFF PASS txp_mend 30 passed at the release bars, lock 2 of 2 and record 18 of 18; every own script passed"
mend17-before-1,2026-12-24,56849c1,,32,,,,,,,,,"release 1.6's source with release 1.7's testbench patches (long-burst case with 96 completions), preempt and inline_latency at 16 and 32 bytes, seeds 1 to 40: preempt ended 43 frames in 29 seeds at 16 bytes and none at 32; inline_latency over the bound in 317 of 320 rounds at 16 bytes (24.18 to 29.14 ns) and 100 of 320 at 32 (22.70 to 23.70 ns) against 22.69"
mend17-after-1,2026-12-24,56849c1,,32,,,,,,,,,"release 1.7's source, the same runs: preempt passes at both widths; inline_latency at 16 bytes fails the case's report-order check in 5 of 40 seeds (7 of 8 rounds each), the last burst frame reporting within one 16 ns register read of the doorbell"
mend17-count-1,2026-12-24,56849c1,,32,,,,,,,,,"copies with 112 and 128 completions in the long-burst case, inline_latency at both widths, seeds 1 to 40: release 1.7's source 80 of 80 pass at each count; release 1.6's fails at 16 bytes with every seed (310 and 273 of 320 rounds) and passes at 32"
mend17-before-2,2026-12-24,11931fa,,32,,,,,,,,,"release 1.6's source with the committed testbench patches (128 completions), preempt and inline_latency at both widths, seeds 1 to 40: preempt 43 of 29,105 frames at 16 bytes in 29 seeds, 0 at 32; inline_latency 273 of 320 rounds at 16 bytes (22.79 to 25.59 ns), 0 at 32 (at most 20.22 ns); mend-probe-1.7 2 of 2, and it fails on a copy with the RTL mends"
mend17-bench-1,2026-12-24,11931fa,,32,,,,,,,,,"release 1.7's source: the twelve runs at 32 and 16 bytes, seeds 1 to 4, 96 of 96; preempt and inline_latency at both widths, seeds 5 to 40, pass (0 of 29,105 frames lost at each width, at most 16.33 ns against 22.69); inline_cycles 9, completion_cycles 38, egress 97.37 to 97.57 Gb/s; errors at 32 bytes seed 22 still fails as on 1.5 and 1.6"
feed-finish-1,2026-12-24,5570761,hold_eco,32,74301,12770.6,55,30.7,0.0,5.1,56,0,"make finish of release 1.7 at 8 threads in 15 minutes; flow's own worst setup +30.7 ps func SS, hold +5.1 ps FF; 56 gcell edges over adjusted capacity in the global route (at most 3 tracks), detailed route 0 violations; hold ECO 5 cells; RTL as in b12f6cb"
feed-whole-1,2026-12-24,b12f6cb,hold_eco,32,74301,12770.6,55,39.5,0.0,2.8,,0,"whole sign-off of release 1.7 with --record: SIGNOFF PASS txp_mend, 29 passed; frozen 5 of 5 against release 1.3; VDD 2.53%, VSS 2.65%; 168.75 mW; mutants 26/30 and 16/20; coverage 97.94/97.51%; DEF 1ee1fa8a; 66 minutes at -j 11"
feed-checks-1,2026-12-24,56849c1,hold_eco,32,73604,,,,,,,,"own scripts on release 1.7 in the working copy: equiv EQUIVALENT; floorplan check 94 of 94 with the abstract; scan shift 16 of 16; reset check 3,064 outputs; targets 35 met (hold buffers 1.74% worst scene, 2.16% all; SLVT 9.8%; insertion at most 266.6 ps); compare_views PASS; check_view_sdc PASS (0.5 ps set apart); crossing bounds 8 of 8; arbiter probe"
feed-mtbf-1,2026-12-24,b12f6cb,hold_eco,32,,,,,,,,,"make mtbf on feed-whole-1: MTBF into clk_core 1.6e23 s at SS (2.2e44 s at TT), clk_host 8.2e28 s, clk_ahb 1.2e71 s, clk_mac 1.2e92 s; 8 of 8 over 3.2e11 s at SS and TT; smallest flag slack 636.4 ps"
ci-clone-8,2026-12-24,b12f6cb,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i: passed in 26 minutes 28 seconds beside feed-clean-1; release 1.7 design, bench, coverage and mutants (lock not applicable outside the lock's folder), the flow to global placement with its checks, equivalence, early sign-off and floorplan check (83 passed)"
feed-clean-1,2026-12-24,b12f6cb,hold_eco,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, exit 0 in 6,440 s beside ci-clone-8: release 1.3 rebuilt at 37a9f07 with its DEF at 5df5b633, release 1.7 DEF 1ee1fa8a as signed off; SIGNOFF PASS txp_mend 30 passed at the release bars, lock 2 of 2 and record 18 of 18; every own script passed (mend probes 23 of 23, bench-widths 48 of 48)"
ci-clone-9,2026-12-24,93ece28,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i, beside the last own scripts of feed-clean-1 only: passed in 21 minutes 37 seconds, over the 20-minute aim (bench 680 s, coverage and mutants to 970 s, then the flow and its checks in a row)"
ci-clone-10,2026-12-24,43257f1,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i, alone: passed in 15 minutes 56 seconds with the sign-off command's source checks beside the flow to global placement; bench 677 s, mutants done at 953 s; floorplan check 83 passed; equivalence proved"
guard-scan-1,2026-12-25,fb7d594,,16,,,,,,,,,"release 1.7's source, errors with the late-last-beat case as a scan of 0 to 99 host cycles of lateness, two trials a step, seeds 1 to 8 at 16 bytes, amid preemptable frames on ports 0, 2 and 3: clean frames lost only at 22 (65 bytes), 45 to 47 (161 and 167) and 64 to 70 (231); without the bulk traffic 0 of 400 lost at both widths"
guard-before-1,2026-12-25,b0615de,,16,,,,,,,,,"release 1.7's source with the errors case: clean frames not sent whole, of 128, at 16 bytes seeds 1 to 16: 3 2 3 1 3 3 1 2 4 5 2 2 6 5 10 4; at 32 bytes seeds 1 to 4: 0"
guard-after-1,2026-12-25,fb7d594,,32,,,,,,,,,"release 1.7's source with the staging mend: errors passes at both widths, seeds 1 to 8 (0 of 128 lost); the twelve runs at both widths, seeds 1 and 2, 48 of 48"
lead-before-1,2026-12-25,b8e2735,,16,,,,,,,,,"the first preempt case of the late turn (100-byte frame, doorbells for ports 0 to 2 at 80 to 119 ns) on release 1.7's source with the staging mend: passes at both widths, seeds 1 to 8"
lead-scan-1,2026-12-25,b8e2735,,16,,,,,,,,,"scans on release 1.7's source at 16 bytes, none of which ended a frame whose data had arrived: the first case at 20 to 220 ns (seeds 1 to 4, both widths) and 92 to 102 ns in 0.1 ns steps (seeds 1 to 4); with preemptable frames on ports 0 to 2 and doorbells for ports 0 and 2 (seeds 1 to 8); a stream of 15 doorbells for ports 0 to 2 (seeds 1 to 4); 60 us of bursts of one to four one-beat doorbells for three ports (seeds 1 to 10)"
lead-scan-2,2026-12-25,70d89d6,,16,,,,,,,,,"release 1.7's source at 16 bytes with a monitor of late plans held behind waiting starts (not kept): moves held at most 10 cycles with 4.6 cycles of lead; with port 3's own doorbell first (a late cut) frames were lost at 95 to 96.5 ns (128 bytes), 101 to 102.5 (300) and 125 to 126.5 (1,064), in every seed run; 93 to 98 and 99 to 104 ns in 0.1 ns steps, seeds 1 to 16: 6 to 14 of 51 lost at each length and seed"
lead-before-2,2026-12-25,05af59f,,16,,,,,,,,,"release 1.7's source with the committed preempt case of the late cut: frames lost of 100 at 16 bytes seeds 1 to 8: 18 21 19 20 23 17 15 16; 0 at 32 bytes; with the staging mend alone it fails at 16 bytes in seeds 1 to 4"
lead-after-2,2026-12-25,05af59f,,32,,,,,,,,,"release 1.8's source: the preempt case of the late cut passes at both widths, seeds 1 to 16; with the staging and turn mends alone, seeds 1 to 4"
flush-scan-1,2026-12-25,1df180f,,32,,,,,,,,,"release 1.7's source, reset_mac with doorbells handed over 0 to 2.5 ns after MAC reset edge A in 5 ps steps, seeds 1 to 8, both widths: doorbells lost only when handed over within 0.31 ns of A, first beats taken 1.04 to 1.40 ns after A"
flush-before-1,2026-12-25,1df180f,,32,,,,,,,,,"release 1.7's source with the reset_mac case: doorbells not sent whole, of 120, seeds 1 to 8: 7 3 4 5 5 8 2 5 at 16 bytes and 2 3 4 5 6 8 7 5 at 32, all in the idle pass; a trial RTL change that holds starts only on the builder's own copy of the reset: 0 at both widths"
flush-after-1,2026-12-25,e87ed6d,,32,,,,,,,,,"release 1.8's RTL: reset_mac passes at both widths, seeds 1 to 8 (0 of 120 lost)"
flush-edges-1,2026-12-25,e87ed6d,,32,,,,,,,,,"a monitor (not kept) of clk_core edges from MAC edge A+1 to port 0's eg_mac_reset and the staging copy, 123 MAC resets a run, seeds 1 to 3 at 32 bytes: release 1.7's source 4th in 43 and 5th in 326 (copy 5th and 6th); release 1.8's 2nd in 369 (copy 3rd)"
turn-older-1,2026-12-25,05af59f,,32,,,,,,,,,"the three new cases on older sources with all testbench patches, seed 1 (the probe's recipe): release 1.6's fails errors 4, preempt 16, reset_mac 2 and 7 (32, 16 bytes); release 1.5's errors 7 and reset_mac 2 and 2, preempt passes; the source of releases 1.1 to 1.4 errors 4 and reset_mac 11 and 11, preempt passes"
turn-bench-1,2026-12-25,05af59f,,32,,,,,,,,,"release 1.8's source: the twelve runs at 32 and 16 bytes, seeds 1 to 4, 96 of 96; preempt, inline_latency, workload, errors and random at both widths, seeds 5 to 16, 119 of 120 (errors at 16 bytes seed 5: the host-bubble case drains in 10.2 us against its 10 us wait, every frame sent)"
turn-try-1,2026-12-25,e87ed6d,hold_eco,32,,,,,,,,,"a scratch clone with the three mends before the limit of three late plans, as one patch: make finish in 4 minutes 33 seconds at 8 threads, and the sign-off command's --only timing: slack 36 of 36 passed; not kept"
turn-finish-0,2026-12-25,e87ed6d,hold_eco,32,,,,,,,,,"make finish views of the three mends before the limit of three late plans, at 8 threads in 5 minutes; not signed off, replaced by turn-finish-1"
turn-finish-1,2026-12-25,70d89d6,hold_eco,32,75998,12965.4,53.4,64.0,0.0,1.4,,0,"make finish views of release 1.8 at 8 threads in 4 minutes 4 seconds; the flow's own worst setup +64.0 ps after routing; detailed route 0 violations; hold ECO 1 cell; 204 synchronizer flops; DEF 953cc605; RTL as in ee8f461"
turn-whole-0,2026-12-25,70d89d6,hold_eco,32,,,,,,,,,"whole sign-off started on turn-finish-1 and stopped: crossings 11 of 12 (the MAC domain's reset into the core unlisted), and the preempt case of the testbench changed while it ran"
turn-checks-1,2026-12-25,05af59f,hold_eco,32,75301,,,,,,,,"own scripts on release 1.8 in the working copy: equiv EQUIVALENT; floorplan check 94 of 94 with the abstract; scan shift 16 of 16; reset check 3,064 outputs and 27,785 registers; targets 35 met (hold buffers 1.69% worst scene, 2.49% all; SLVT 12.8%; insertion at most 303.2 ps); compare_views PASS; check_view_sdc PASS (0.5 ps set apart); crossing bounds 8 of 8; arbiter probe; bench-widths 48 of 48; mend-probe 27 of 27"
turn-whole-1,2026-12-25,ee8f461,hold_eco,32,75998,12965.4,55.8,70.8,0.0,1.0,,0,"whole sign-off of release 1.8 with --record on the tree of 027f73f (the record committed in ee8f461): SIGNOFF PASS txp_mend, 29 passed; frozen 5 of 5 against release 1.3; crossings 13 of 13; VDD 2.52%, VSS 2.65%; 169.61 mW; mutants 26/30 and 15/20; coverage 98.35/97.72%; DEF 953cc605; 40 minutes at -j 11"
turn-mtbf-1,2026-12-25,ee8f461,hold_eco,32,,,,,,,,,"make mtbf on turn-whole-1: MTBF into clk_core 3.6e22 s at SS (5.0e43 s at TT), clk_host 1.7e29 s, clk_ahb 1.3e71 s, clk_mac 1.3e92 s; 8 of 8 over 3.2e11 s at SS and TT; smallest flag slack 648.8 ps"
ci-clone-11,2026-12-25,ee8f461,place_global,32,,,,,,,,,".ci/run in a fresh clone with an empty HOME and env -i, alone: passed in 12 minutes 6 seconds (726 s); bench 490 s, mutants done at 723 s; floorplan check 83 passed; equivalence proved"
turn-clean-1,2026-12-26,ee8f461,hold_eco,32,,,,,,,,,"make signoff in a fresh clone beside the lock, empty build folder, uninterrupted, alone, exit 0 in 3,176 s: release 1.3 rebuilt at 37a9f07 with its DEF at its checksum, release 1.8 DEF 953cc605 as signed off; SIGNOFF PASS txp_mend 30 passed at the release bars, lock 2 of 2 and record 18 of 18; every own script passed (mend probes 27 of 27, bench-widths 48 of 48)"
ci-clone-12,2026-12-26,1127e20,place_global,32,,,,,,,,,".ci/run in a fresh clone of the last commit before this row, with an empty HOME and env -i, alone: passed in 11 minutes 51 seconds (711 s); bench 505 s; floorplan check 83 passed; equivalence proved"
