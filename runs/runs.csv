run,date,level,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_first_tile_kp1,2026-12-20,abe_tile,synthesis,20599,3082.3,0.095,0.000,-0.024,,,"one key per pass, counts only; 4674 flops, SLVT 23.7%, estimate slack +0.008 ns; ideal clocks, no wires"
synth_first_tile_kp2,2026-12-20,abe_tile,synthesis,33645,4950.9,0.083,0.000,-0.028,,,"two keys per pass; 7003 flops, SLVT 31.6%, estimate slack +0.002 ns; ideal clocks, no wires"
synth_first_tile_kp3,2026-12-20,abe_tile,synthesis,47800,6892.5,-0.079,-31.606,-0.032,,,"three keys per pass, counts only; 9332 flops, SLVT 28.9%, estimate slack -0.073 ns; ideal clocks, no wires"
synth_first_engine,2026-12-20,abe_engine,synthesis,27905,3935.5,0.074,0.000,-0.020,,,"tiles as black boxes; 5466 flops, SLVT 8.6%, SRAMs add 17543 um2, estimate slack +0.0004 ns; ideal clocks, no wires"
place_first_tile,2026-12-20,abe_tile,placement,30949,5258,-0.0079,-0.239,,,,"RTL 7acc48c; all TNS on scan_out behind the lockup latches; SLVT 9.9%; ideal clocks, estimated wires"
place_first_engine,2026-12-20,abe_engine,placement,30892,156919,0.106,0.000,,,,"RTL 7acc48c; constraints without the scan-return false path; area includes macros; SLVT 12.5%"
synth_head_tile_kp1,2026-12-20,abe_tile,synthesis,17090,2780.8,0.092,0.000,-0.024,,,"RTL 755534b; one key per pass, counts only; 5068 flops, SLVT 14.7%, estimate slack +0.011 ns; ideal clocks, no wires"
synth_head_tile_kp2,2026-12-20,abe_tile,synthesis,27489,4398.2,0.101,0.000,-0.024,,,"RTL 755534b; two keys per pass, the default netlist; 7620 flops, SLVT 16.7%, estimate slack +0.011 ns; ideal clocks, no wires"
synth_head_tile_kp3,2026-12-20,abe_tile,synthesis,36308,5875.0,0.079,0.000,-0.029,,,"RTL 755534b; three keys per pass, counts only; 10173 flops, SLVT 15.5%, estimate slack 0.000 ns; ideal clocks, no wires"
synth_head_engine,2026-12-20,abe_engine,synthesis,21364,3160.5,0.092,0.000,-0.020,,,"RTL 755534b; tiles as black boxes; 5251 flops, SLVT 7.0%, SRAMs add 17543 um2, estimate slack +0.003 ns; hold of its own logic; ideal clocks, no wires"
route_tile_first,2026-12-20,abe_tile,routed,30949,5471,0.0071,0.000,-0.0087,0,0,"sign-off: 12129 nets without parasitics (scan flops under unescaped names), equivalence against a netlist rewritten during the run, 32 lockup latches not allowed"
route_tile,2026-12-20,abe_tile,routed,34692,5579.1,0.0298,0.000,0.0135,0,0,"sign-off FAIL on lockup latches not allowed, shift input delay, 11 scan-enable pins at 350 ps slew; power 9.60 mW, IR 0.158%, skew 31.9 ps"
route_engine,2026-12-20,abe_engine,routed,30162,158296,0.0237,0.000,0.0183,0,0,"router's own figures at SS and FF; own clock trunk to the tiles, tiles' flops 699 to 732 ps and column's 718 to 753 ps at SS; area includes macros"
route_engine_signoff,2026-12-20,abe_engine,routed,48573,158296,0.0473,0.000,0.0175,0,4922,"sign-off FAIL: DRC in the supply grid's via stacks (V6 spacing 3983, M7 width 391, M6 width 548), levels, gate-level start, structure; IR 1.29%, 222 mW; built before the clock balance on global routes"
liberty_models,2026-12-20,abe_tile and abe_engine,hand-off,,,,,,,,"each Liberty model against its routed level at SS and FF on the layout run routed at 18:51 (tile) and 19:43 (engine): 112 checks within 0.96 ps (tolerance 2 ps or 1%); the engine models meet every port budget, tightest store outputs early +21.9 ps at FF; runs/liberty_models.rst"
area_accounting,2026-12-20,abe_tile,routed,32993,5435.6,0.0137,0.000,0.0161,0,0,"scratch build of the netlist of synth_head_tile_kp2 with the scan chains relinked by clock leaf after the tree: 1798 cells and 154.7 um2 fewer than the committed flow from the same placement (34791 cells, 5590.3 um2), 137 hold buffers on scan links against 1866; router's own timer, no sign-off run; runs/area_accounting.rst"
eco_tile,2026-12-20,abe_tile,eco,34694,5579.5,0.0294,0.000,0.0135,,0,"ECO stage on the layout of route_tile: 20 scan-enable pins over the slew limit and four chain-head hold ends under the 15 ps margin repaired in one round (seven cells resized, two buffers, 29 nets rerouted, no router marker); sign-off slack and electrical pass, 11 pins at 350.3 ps slew before, 268 ps worst after; runs/eco_stage.rst"
mutants_survivors,2026-12-21,abe_engine,rtl,,,,,,,,"sign-off run verif_mut (lock, design, bench, coverage, mutants) on the RTL of commit 12896f7: bench 15 of 15, coverage pass, mutants 30 of 30 and control 17 of 20 (85%); survivors 90 and 99 proved to change no port by the open prover (618 s and 31 s, self-test 3 of 3 differences found), the equivalence checker found no answer on either; survivor 93 (a held beat written to the query FIFO SRAM during a core reset) stays open; runs/mutants_survivors.rst"
engine_grid_drc,2026-12-20,abe_engine,pdn,,,,,,,0,"DRC-only run of the engine's floorplan and new supply grid (neighbouring layers M5 to M9, M7 straps over the tiles, V6 cut pitch 0.34 x 0.08, tile halo 1.08 um), tiles and SRAMs empty: no marker beyond a stock block's on 497 windows, against V6 spacing 3983, M6 width 548 and M7 width 391 before; runs/engine_grid.rst"
gatesim_engine,2026-12-20,abe_engine,gatesim,,,,,,,,"gate-level-only run on the earlier final netlist with the tile's checks armed from its own reset register: 22 of 22 runs from three random starts and all ones on both netlists, against a stop at 17 ns from seed 2 before; runs/gatesim_engine.rst"
clock_trim_dev,2026-12-20,abe_engine,routed,,,,,,0,0,"development build (tile at 80.568 um): trunk trimmed by threshold on extracted wires after detailed routing, tiles' pins 29.6 -> 9.7 ps apart at SS; flat timing neighbours' skew 30.9 -> 21.5 ps (SS), 17.4 -> 14.8 ps (FF); runs/cts_engine.rst"
promote_checks,2026-12-20,abe_tile,rtl,,,,,,,,"promotion self-test: a header for the bank in its request cycle stopped no check until the pending-header assertion was added; 6 of 6 cases as expected, tile bench 3 of 3 and engine bench 15 of 15; runs/promote_checks.rst"
signoff_tile,2026-12-21,abe_tile,signoff,33258,5465.5,0.0220,0.000,0.0163,0,0,"make signoff from a clean checkout of commit 807ee4c: SIGNOFF PASS, 27 passed; power 9.54 mW, IR 0.154%; ECO stage mended one hold end; runs/signoff_abe_tile.txt"
signoff_engine,2026-12-21,abe_engine,signoff,32849,4521.4,0.0592,0.000,0.0116,0,0,"make signoff from a clean checkout of commit 807ee4c: SIGNOFF PASS, 29 passed with levels; power 217.3 mW, IR 1.303%; flat skew SS 26.1/62.8 ps, FF 15.6/43.9 ps; ECO stage found nothing to repair; runs/signoff_abe_engine.txt, runs/signoff_all.txt"
tmut_base,2026-12-21,abe_tile,rtl,,,,,,,,"sign-off run (lock, design, bench, coverage, mutants) on the RTL of commit c950816, tile bench with the workload run alone: bench 3 of 3, lines 100% and branches 99.5%, mutants 28 of 30 (2 more proved equivalent) and control 16 of 20 (80%), survivors 10, 27, 91, 95, 99 and 100; 8 min 28 s at -j 4; runs/mutants_survivors.rst"
tmut_runs,2026-12-21,abe_tile,rtl,,,,,,,,"sign-off run (lock, design, bench, coverage, mutants) with all eleven runs of the engine's bench (configuration of commit f18e87a, same RTL): bench 13 of 13, 26.8 s of simulation, lines and branches 100%, mutants 28 of 30 and control 17 of 20 (85%), mutant 99 caught by the scales run; survivors 10, 27, 91, 95 and 100 proved by the open prover to change no engine port (six proofs, six self-tests found); 10 min 31 s at -j 4; runs/mutants_survivors.rst"
signoff_tile_release,2026-12-21,abe_tile,signoff,33258,5465.5,0.0220,0.000,0.0163,0,0,"signoff run --release on the build of the make signoff run of commit 807ee4c: SIGNOFF PASS, 28 passed, figures equal to the record; runs/signoff_abe_tile_release.txt"
signoff_engine_release,2026-12-21,abe_engine,signoff,32849,4521.4,0.0592,0.000,0.0116,0,0,"signoff run --release on the build of the make signoff run of commit 807ee4c: SIGNOFF PASS, 30 passed with levels, figures equal to the record; 96 min at -j 8; runs/signoff_abe_engine_release.txt"
head_tile_gatesim,2026-12-21,abe_tile,gatesim,,,,,,,,"sign-off run (gatesim only) with the tile configuration of commit 82c7fe8 (all eleven bench runs) on the netlists of the run of record of commit 807ee4c: 22 of 22 passed, 44 runs on each netlist; 27 min at -j 6"
m93_induction,2026-12-21,abe_engine,rtl,,,,,,,,"make mutant-proof-93-induction (commit 2407457): all 512 read data bits of the query FIFO proved equal by one-step induction under the FIFO's interface rules, 75 min on three threads; self-test with the read rule dropped fails the step; runs/mutants_survivors.rst"
ci_159198e,2026-12-21,both,ci,,,,,,,,".ci/run in a clean clone of commit 159198e with an empty HOME: 20 passed, 0 failed, 21 min"
release_tile,2026-12-21,abe_tile,signoff,33258,5465.5,0.0220,0.000,0.0163,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit 99dcb6b, empty build folder: signoff --release SIGNOFF PASS, 28 passed, record 15 of 15 equal to the run of record; bench 13 of 13 (all eleven runs), lines and branches 100%, mutants 28 of 30 and control 17 of 20, gatesim 22 of 22; layout 150 s, sign-off 2,228 s at -j 8; runs/signoff_abe_tile_release.txt"
release_engine,2026-12-21,abe_engine,signoff,32849,4521.4,0.0592,0.000,0.0116,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit 99dcb6b, empty build folder: signoff --release SIGNOFF PASS, 30 passed with levels, record 16 of 16 equal to the run of record; own checks passed with the record's lines (flat skew SS 26.1/62.8 ps, FF 15.6/43.9 ps; IR VDD 1.457%, VSS 1.332%); layout 279 s, sign-off 5,410 s at -j 8, whole run 130 min; runs/signoff_abe_engine_release.txt, runs/signoff_release.txt"
release_handoff,2026-12-21,both,handoff,,,,,,,,"make handoff, handoff-check and handoff-selftest on the layouts of the release run of commit 99dcb6b: views and manifest in 81 s, 112 model checks within 2.33 ps, port budgets met at SS and FF (tightest: hold +16.8 ps at FF), each self-test failed as it must; runs/liberty_models.rst"
ci_99dcb6b,2026-12-21,both,ci,,,,,,,,".ci/run in a clean clone of commit 99dcb6b with an empty HOME: 21 passed, 0 failed, 29 min"
proofs_99dcb6b,2026-12-21,both,rtl,,,,,,,,"make mutant-proofs and make tile-mutant-proofs in a clean clone of commit 99dcb6b: mutant 93 by induction on 512 of 512 read data bits, 90 and 99 proved (79 min); tile survivors 10, 27, 91, 95 and 100 proved in six proofs (15 min); three threads each; runs/mutants_survivors.rst"
drc_draws,2026-12-21,both,drc,,,,,,,0,"further DRC draws on the layouts of the release run of commit 99dcb6b (signoff --only drc --seed 2 to 4): tile 3 of 3 passed (36 of 99 windows each, 13 to 14 min at -j 4), engine 3 of 3 passed (497 of 2,485 windows each, 71 to 88 min at -j 8 and -j 6); windows may repeat between draws; runs/drc_draws.txt"
base_views_99dcb6b,2026-12-21,both,views,,,,,,,,"make tile-gds tile-abstract engine-gds and make handoff in a clean clone of commit 99dcb6b on an empty build folder: 13 base views and 20 hand-off views hashed (GDS without its dates) into runs/release_1.0_views.sha256 and runs/release_1.0_handoff.sha256; the main checkout's build of the same sources gave the same 13; runs/eco_release11.rst"
eco_stage_6645d47,2026-12-21,abe_engine,eco,33021,4535.6,,,,0,0,"ECO stage of release 1.1 on the routed 1.0 engine: 172 cells added (169 derived, 3 at the joins), 259 nets routed, no violation on extracted wires at setup 0 and hold 10 ps; a first version with estimates of the whole layout put 238 hold buffers on base paths; runs/eco_release11.rst"
eco_signoff_layout,2026-12-21,abe_engine-eco,signoff,33021,4535.6,0.0568,0.000,0.0116,0,0,"signoff without the bench groups on the ECO'd engine: 21 passed (frozen: 172 added, 0 removed, moved or resized, 273 nets rerouted; drc, lvs, rtl, slack); power and ir failed on the 1.0 bench, equiv paired registers by reused net names (3,665 differ), then 22 undecided against the whole resynthesis at patience 1 and 4; runs/eco_release11.rst"
eco_equiv_synth_eco,2026-12-21,abe_engine-eco,equiv,,,,,,,,"signoff --only equiv,size,structure with the base's synthesis plus the derived cells as files.synth: equiv 6 of 6 passed in 115 s; runs/eco_release11.rst"
eco_bench_mutants,2026-12-21,abe_engine-eco,rtl,,,,,,,,"signoff --only lock,design,bench,coverage,mutants on the patched copy (before masked_clip): bench 16 of 16, lines and branches 100%, mutants 30 of 30 and 17 of 20; gatesim with the final bench 24 of 24"
eco_record_6fe6c45,2026-12-21,abe_engine-eco,signoff,33021,4535.6,0.0568,0.000,0.0116,0,,"signoff --record on the layouts of commit 6fe6c45 (bench, size, placement, routing, slack, power, ir, sdc, constrained, exceptions, levels, frozen, goals, clocks): 16 passed, goals 7 of 7 (cells added 172 of 190, nets rerouted 273 of 330), 14 figures recorded, power 217.3 mW, IR 1.303%"
ci_6fe6c45,2026-12-21,both,ci,,,,,,,,".ci/run in a clean clone of commit 6fe6c45 with an empty HOME and SIGNOFF_JOBS=4, beside a release run: 24 passed, 0 failed, 50 min (the copy's model tests, the ECO'd engine's bench, coverage and mutants, and the patch derivation added)"
release11_handoff,2026-12-21,both,handoff,,,,,,,,"make handoff, handoff-check, handoff-selftest, handoff-lef-check and its self-test from commit 75d1b88 on the layouts of the release run of 1.1: every check passed (models within 2.33 ps, shift models within 0.76 ps, budgets met), LEF and pin order equal to 1.0 byte for byte, 9 of 9 self-tests failed as they must; runs/liberty_models.rst"
release11_8eb7358,2026-12-21,both,signoff,33021,4535.6,0.0568,0.000,0.0116,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit 8eb7358, empty build folder: base equal to 1.0 (13 views), ECO 214 s, tile SIGNOFF PASS 28, ECO'd engine SIGNOFF PASS 31 (frozen, levels, record 16 of 16 equal), own checks passed but the IR split, whose script refused the report name abe_engine-eco (fixed after: VDD 1.4569%, VSS 1.3316%); 139 min; runs/signoff_release11.txt"
resynth_equiv_453c3c2,2026-12-21,abe_engine-eco-resynth,signoff,,,,,,,,"signoff run --only equiv of the variant eco-resynth (the ECO'd engine against the whole synthesis of the patched copy) on the development build, -j 2: 22 of 5339 registers undecided in 731 s, OPEN under its tool: row in signoff/pending (a first run that read the list before the row stood gave FAIL); runs/eco_release11.rst"
eco_equivalence_dev,2026-12-21,abe_engine-eco,equivalence,,,,,,,,"make eco-equivalence and its self-test on the development build: the own proof finds the ECO'd engine equal to the whole synthesis of the patched copy register by register, 24,890 points in 4.5 s on 4 threads; both changed copies differ (exit 1); tools/eco_equivalence.txt"
ci_068781e,2026-12-21,both,ci,,,,,,,,".ci/run in a clean clone of commit 068781e with an empty HOME and SIGNOFF_JOBS=3, beside the release run: 25 passed, 0 failed, 30 min (the patched copy made first, the two mutant runs and the mutant proofs in groups of their own)"
release11_068781e,2026-12-22,both,signoff,33021,4535.6,0.0568,0.000,0.0116,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit 068781e, empty build folder: 13 passed, 0 failed, 1 open in 130 min; base equal to 1.0 (13 views), tile SIGNOFF PASS 28, ECO'd engine SIGNOFF PASS 31 (frozen, levels, record 16 of 16), every own check passed (IR split VDD 1.4569%, VSS 1.3316%; own proof against the whole resynthesis equal in 4.05 s, self-test 2 of 2), sign-off's equiv against the whole resynthesis OPEN (tool:, 22 undecided, 744 s); runs/signoff_release11.txt"
release11_handoff_068781e,2026-12-22,both,handoff,,,,,,,,"make handoff, handoff-check, handoff-selftest, handoff-lef-check and its self-test in the checkout of the release run of commit 068781e: every check passed, report equal line for line to the first release run's, LEF and pin order equal to 1.0 byte for byte, 9 of 9 self-tests failed as they must; 2 min 24 s; runs/liberty_models.rst"
ci_1130e80,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 1130e80 with an empty HOME and the default 8 threads for each sign-off run, on an otherwise idle machine: 25 passed, 0 failed, 17 min 39 s (longest: eco-mutants 889 s, mutants-abe_engine 853 s, tile-mutant-proofs-selftest 853 s)"
release11_views_1130e80,2026-12-22,both,views,,,,,,,,"clean checkout of commit 1130e80, empty build folder: make eco-engine handoff, then eco-source engine-gds, 12 min 40 s; base equal to 1.0 (13 views); 10 checksums of the ECO'd engine and its hand-off models written to runs/release_1.1_views.sha256; runs/release11_views.rst"
resynth_equiv_retry_068781e,2026-12-22,abe_engine,signoff,,,,,,,,"signoff --only equiv with -D variant=eco-resynth on the build of the 1.1 release run, -j 2: OPEN, the same 22 of 5339 registers undecided, 744 s; the pending row stands"
decaps_rel20_tile,2026-12-22,abe_tile,routed,33276,5465.6,0.0216,0.000,0.0163,0,0,"release 2.0 tile with decaps before detailed routing (pin and spare steps empty): 7787 decaps, 1015.58 um2, 62.8% of the free sites left free; routed repair kept its round only once the decaps were locked; one ECO round (one hold end), no router marker; sign-off placement, grid, routing, slack, lvs, drc and power pass, power 9.545 mW with the decaps at 0 W; runs/decaps_rel20.rst"
spares_rel20_tile,2026-12-22,abe_tile,final,33511,5485.17,0.0162,0.000,0.0153,,0,"trial of the spare cells of release 2.0 (stage code of commit aee767d) in build/rel20, tile through the ECO stage and its views on 4 threads: 36 groups, 540 spare cells (1.61%), 36 spare flops as sinks of the tree (7688), floorplan check, scan shift and the placed proof passed; sign-off structure, equiv, rtl and early constrained passed on the placed DEF with no entry for the spares; runs/spares_rel20.rst"
spares_rel20_engine,2026-12-22,abe_engine,placement,27847,,0.0952,0.000,,,,"same trial, engine placed on the 2.0 tile's views and taken through its tree stage: 28 groups, 414 spare cells (1.49%), 16 clk and 6 axi_clk spare flops as sinks (5090 and 209); sign-off structure, equiv, rtl and early constrained passed on the placed DEF; routing and ECO stage not run; runs/spares_rel20.rst"
chain_budgets_rel20_C,2026-12-22,abe_tile,final,32592,5398.48,0.0215,0.000,0.0170,0,0,"release 2.0 tile with the first derived budgets (dn_out -70, dn_in 48, up_out -15, up_in -7 ps) under the 1.x repairs: 644 port-budget hold buffers; signoff --only timing passed (setup +28.8 ps SS, hold +15.9 ps FF); runs/chain_budgets_rel20.rst"
pins_rel20_engine,2026-12-22,abe_engine,floorplan,,,,,,,,"release 2.0 engine floorplan with pins placed from flow/rel20/engine_pins.txt: PINS section byte-equal to 1.0's after trimming 309 M6 pins widened to 70 nm; runs/pins_rel20.rst"
flat_chain_head_068781e,2026-12-22,both,flat,,,,,,,,"flat session with the chain head on the 1.1 layouts: head setup +173.8/+417.6 ps, hold +137.6/+47.5 ps (SS/FF), 0 head bits fail flat, 68/397 disagree with the tile's budgets (reported, not judged); runs/flat_chain_head.rst"
hold_repair_rel20_tile,2026-12-22,abe_tile,final,32574,5386.9,0.0211,0.000,0.0101,0,0,"release 2.0 tile with hold buffers freed, 6 ps tile hold margins, port nets kept and down budgets -66/44 ps: 283 port-budget hold buffers (router figures); runs/hold_repair_rel20.rst"
ci_14a3d1e,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 14a3d1e with an empty HOME and SIGNOFF_JOBS=3, beside the run of record of 2.0: 26 passed, 0 failed, 30 min 22 s (the layout group on release 2.0)"
record20_96fcbe5,2026-12-22,both,signoff,33088,4442.67,0.0313,0.000,0.0181,0,0,"make signoff with SIGNOFF_RECORD=1 from a clean checkout of commit 96fcbe5, empty build folder: 12 passed, 1 failed in 135 min; 1.0 base (13 views) and 1.1 ECO (10 views) rebuilt equal to their checksums, tile SIGNOFF PASS 27 (setup +18.7 ps, hold +9.9 ps, 9.425 mW), engine SIGNOFF PASS 29 (setup +31.3 ps, hold +18.1 ps, 215.07 mW), IR split VDD 1.4527% VSS 1.3395%, 283 port-budget hold buffers a tile, flat and skew passed at SS and FF; failed: the floorplan check's engine spare reach (287 um, repeaters), passed on the same build by the check of commit 16790ce (29.2 um); runs/signoff_rel20_record.txt"
handoff20_96fcbe5,2026-12-22,both,handoff,,,,,,,,"make rel20-handoff, rel20-handoff-check, rel20-handoff-selftest and rel20-handoff-lef-check on the run of record's build: all passed; engine LEF and both pin orders equal to 1.0's, tile LEF equal outside its obstructions (implant layers differ only); runs/signoff_rel20_record.txt"
release20_a8e4f7a,2026-12-22,both,signoff,33088,4442.67,0.0313,0.000,0.0181,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit a8e4f7a, empty build folder, on a machine with no earlier build: 13 passed, 0 failed, 0 open in 128 min 46 s; tile SIGNOFF PASS 28 and engine SIGNOFF PASS 30 (release bars, record 15 of 15 and 16 of 16 equal), 1.0 base (13 views) and 1.1 ECO (10 views) rebuilt equal to their checksums, every own check passed (floorplan and spares, 38 chains shifted, four-state reset, flat and skew at SS and FF, SLVT, 283 port-budget hold buffers a tile, IR split VDD 1.4527% VSS 1.3395%); runs/signoff_rel20_release.txt"
handoff20_release_a8e4f7a,2026-12-22,both,handoff,,,,,,,,"make rel20-handoff, rel20-handoff-check, rel20-handoff-selftest and rel20-handoff-lef-check on the release run's build of commit a8e4f7a: all passed in 2 min 26 s; engine LEF and both pin orders equal to 1.0's byte for byte, tile LEF equal outside its obstructions; runs/signoff_rel20_release.txt"
resynth_equiv_retry_a8e4f7a,2026-12-22,abe_engine,signoff,,,,,,,,"signoff --only equiv with -D variant=eco-resynth on the 1.1 ECO that the 2.0 release run rebuilt, -j 2: OPEN, the same 22 of 5339 registers undecided, 769 s; the pending row stands"
ci_90534fc,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 90534fc with an empty HOME and SIGNOFF_JOBS=3, beside the release run of 2.0: 28 passed, 0 failed, 27 min 9 s (erratum-v1 and its self-test added)"
ci_fce941e,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit fce941e (the release records of 2.0) with an empty HOME and the default 8 threads for each sign-off run: 28 passed, 0 failed, 22 min 55 s"
ci_328b92f,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 328b92f with an empty HOME and the default 8 threads for each sign-off run: 29 passed, 0 failed, 22 min 32 s (erratum-v1 with the W1C of DONE, and its second self-test)"
rel20_views_a8e4f7a,2026-12-22,both,views,,,,,,,,"make rel20-engine rel20-handoff in a clean clone of commit a8e4f7a with an empty build folder; checksums of 20 views written to runs/release_2.0_views.sha256; the main checkout's copy of that build passes make rel20-views-check"
eco21_changed_cones,2026-12-22,abe_engine,equivalence,,,,,,,,"the equivalence checker on 2.0's synthesis against the whole synthesis of the revision 2 copy: 37 points differ (toggles, job control, read data bits 4 and 5); on the ECO's netlist (2.0's synthesis with the mapped cells): equivalent register by register"
eco21_3592fdb,2026-12-22,abe_engine,eco,33088,,,,,0,0,"make rel21-engine on the 2.0 build, 4 threads: 3 spares of spare_06 used, 2 pin moves, 10 nets changed, 9 routed in a scratch session with 48,339 nets held (about 20 s), 0 router markers, 0 wiring faults, timing met at SS and FF; whole stage 2 min 39 s; runs/eco_rel21.rst"
frozen21_74455c0,2026-12-22,abe_engine,signoff,,,,,,,,"signoff --only frozen on the 2.1 engine: PASS 5 of 5, cells added/removed/moved/resized 0, nets_rerouted 10; the mask configuration's frozen check on V5 to M9: PASS 13 of 13"
equiv21_74455c0,2026-12-22,abe_engine,equivalence,,,,,,,,"make rel21-equivalence: the routed 2.1 engine equivalent to the whole synthesis of the revision 2 copy register by register (exit 0); rel21-equivalence-selftest: AND2 and OR2 spares swapped for their twins each exit 1"
tile20_signoff_dev,2026-12-22,abe_tile,signoff,,,0.0187,0.000,0.0099,,,"signoff run of abe_tile-2.0 with its own design file naming 2.0's constraints, on the main checkout's 2.0 build: SIGNOFF PASS, 28 passed; sdc 20 of 20 with no note on the flow SDC; power 9.4248 mW"
engine21_signoff_dev,2026-12-22,abe_engine,signoff,,,,,,,,"signoff run of abe_engine-2.1 on the development build of commit 50f84d0: every group passed but lvs (the GDS had placed the twelve mirrored tiles by the default build folder's tile abstract; fixed in 4e374da) and drc, which ran on that GDS and was stopped; bench 16 of 16, coverage 3 of 3, mutants 2 of 2, frozen 5 of 5, equiv 6 of 6, rtl 7 of 7"
lvs21_4e374da,2026-12-22,abe_engine,signoff,,,,,,,,"signoff --only lvs on the 2.1 engine with its GDS made again by the 2.0 tile's abstract: PASS"
checks21_dev,2026-12-22,both,checks,,,,,,,,"own checks on the development build: floorplan and spares (3 in use) PASS, scan shift 38 chains PASS, four-state reset on revision 2 PASS, flat timing and skew at SS and FF PASS, SLVT engine 6.9% PASS, erratum-v1 on revision 1 (loss shown), revision 2 and the 2.1 netlists PASS with its three self-tests"
handoff21_8718332,2026-12-22,both,handoff,,,,,,,,"make rel21-handoff, -check, -selftest and -lef-check on the development build with the final stage of 8718332: all PASS; engine LEF and both pin orders equal to 1.0's byte for byte (with the DEF-reading final stage of earlier commits the ports came out reordered and the LEF check failed)"
ci_87cbc12,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 87cbc12 with an empty HOME and SIGNOFF_JOBS=3 beside the 2.1 engine's sign-off: 31 passed, 1 failed (rel20-scan-shift-selftest: the chain table now keyed by module; fixed in bdf7a12), 31 min 20 s"
resynth21_8718332,2026-12-22,abe_engine,signoff,,,,,,,,"signoff --only equiv with -D variant=-resynth -D synth=build/rel21/reference.v on the 2.1 development build, -j 2: FAIL in 250 s; 376 registers of matching names left unpaired on both sides, so read data bits 3 and 4 and 21 inputs of tile 0 read as differing and 4 registers undecided; listed in signoff/pending as a tool: row, the own proof stands in"
ci_813a176,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 813a176 with an empty HOME and SIGNOFF_JOBS=3, beside the run of record's engine sign-off: 31 passed, 0 failed, 31 min 11 s; the critical path is the 2.1 copy's mutant run (30 min on 3 threads) and the tile mutant proofs' self-test (26 min); not yet timed on an idle machine"
record21_bdf7a12,2026-12-22,both,signoff,33088,4442.67,0.0313,0.000,0.0181,0,0,"make signoff with SIGNOFF_RECORD=1 from a clean checkout of commit bdf7a12 in /var/cache (no locked limits beside it, so lock not applicable), empty build folder: 17 passed, 1 failed in 127 min; 2.0 views (20), 1.0 base (13) and 1.1 ECO (10) equal to their checksums; tile SIGNOFF PASS 26 (record equal to 2.0 figure for figure), engine 2.1 SIGNOFF PASS 29 (setup +31.3 ps, hold +18.1 ps, 215.07 mW, frozen 5 of 5, goals 8 of 8, bench runs 32.4 s); every own check passed, IR split VDD 1.4527% VSS 1.3395%; failed: the masks step on --record alone (frozen 13 of 13 passed), fixed in f4bb13f; runs/signoff_rel21_record.txt"
ci_6e3c199,2026-12-22,both,ci,,,,,,,,".ci/run in a clean clone of commit 6e3c199 with an empty HOME and the default 8 threads for each sign-off run, on an idle machine: 31 passed, 0 failed, 19 min 1 s; longest checks the tile mutant proofs' self-test (16 min) and the 2.1 copy's mutant run (15 min)"
eco21_ready_644f640,2026-12-23,abe_engine,eco,33088,4442.7,0.0316,0.000,0.0181,0,0,"metal-only ECO of revision 2 with the readies' reset mask (AO21, AO22, OR2 of spare_10) on 2.0's routed engine, development build: 4 builds, the first failing the splice (spare_06), the second scan shift (chain 37 through the mask), the third the final stage (one-pin net's via); the fourth 0 cells changed, 19 nets (goal 23), 0 markers; runs/eco_rel21.rst"
resynth21_644f640,2026-12-23,abe_engine,signoff,,,,,,,,"signoff --only equiv with -D variant=-resynth -D synth=build/rel21/reference.v on the development build of the mend, -j 2: OPEN in 724 s; outputs, clocks, resets and 14,215 macro inputs proved, 22 of 5,302 registers' next states undecided (lane 0 dS multiplier mid_low[6..23] and four control bits); the pending row updated, the own proof stands in"
ci_644f640,2026-12-23,both,ci,,,,,,,,".ci/run in a clean clone of commit 644f640 with an empty HOME, beside the run of record: 32 passed, 0 failed, 14 min 39 s"
record21_644f640,2026-12-23,both,signoff,33088,4442.7,0.0316,0.000,0.0181,0,0,"make signoff with SIGNOFF_RECORD=1 from a clean checkout of commit 644f640 in /work beside the locked limits, empty build folder: 19 passed, 0 failed in 57 min; 2.0 views (20), 1.0 base (13) and 1.1 ECO (10) equal to their checksums; tile SIGNOFF PASS 27 (lock included), engine 2.1 SIGNOFF PASS 30 (setup +31.6 ps, hold +18.1 ps, 215.07 mW, frozen 5 of 5, goals 8 of 8 with 19 nets rerouted against 23, bench runs 18.2 s); masks frozen 13 of 13; every own check passed, errata 17 cases on both revisions and the netlists, ready self-test, IR split VDD 1.4527% VSS 1.3395%; runs/signoff_rel21_record2.txt"
release21_54aa2f3,2026-12-23,both,signoff,33088,4442.7,0.0316,0.000,0.0181,0,0,"make signoff with SIGNOFF_RELEASE=1 from a clean checkout of commit 54aa2f3 in /work beside the locked limits, empty build folder: 19 passed, 0 failed in 58 min; 2.0 views (20), 1.0 base (13) and 1.1 ECO (10) equal to their checksums; tile SIGNOFF PASS 28 with the release bars (record 15 of 15 equal), engine 2.1 SIGNOFF PASS 31 (record 16 of 16 equal: setup +31.6 ps, hold +18.1 ps, 215.07 mW, 19 nets against 23); masks frozen 13 of 13; every own check passed; runs/signoff_rel21_release.txt"
handoff21_54aa2f3,2026-12-23,both,handoff,,,,,,,,"make rel21-handoff, -check, -selftest and -lef-check on the release run's build: exit 0 in 56 s; engine LEF and both pin orders equal to release 1.0's, tile LEF equal outside its obstructions, Liberty models and port budgets met at SS and FF in both modes, every self-test failing its doctored input; runs/handoff_rel21_release.txt"
ci_be7c147,2026-12-23,both,ci,,,,,,,,".ci/run in a clean clone of commit be7c147 with an empty HOME on an idle machine: 32 passed, 0 failed, 12 min 3 s"
