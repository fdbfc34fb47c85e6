run,change,stage_reached,wns_ps,tns_ps,hold_ps,overflow,router_drc,utilization_pct,result
r1,first placement with the stock clock-tree stage,detailed route (stopped),54.2,0.0,12.0,0,,41.4,DRT-0073: no access to 2982 SRAM pins of the bottom rows
r2,SRAM clock pins hung on the nearest register leaf after the tree,cts,-10.6,-31.8,-195.3,,,41.9,SRAMs clocked over 150 um of leaf wire; 11720 hold buffers and hold still missed
r3,one buffer ahead of each SRAM clock pin before the tree,cts (tree only),,,,,,,SRAM clock arrival 515 ps against a register mean of 518 ps (slow corner)
r4,SRAM origins on the M4 pitch,detailed route,66.9,0.0,13.5,0,6,41.8,six M5 spacing faults between ltx_flit pins and VSS straps at the notch edge
r5,notch pins clear of strap ends and SRAM grid halo of 1 um,final,91.0,0.0,13.5,0,0,42.0,clean route; drop estimate 5.7% at the slow corner
r6,full sign-off of r5,sign-off (stopped),,,,,,,not completed: the session ended during the run
r7,M9 straps under the bump array; M5 at 2.7 um; M7 and M8 at 10.8 um,detailed route (stopped),48.5,0.0,12.0,0,,,DRT-0073 on 2982 SRAM pins: the SRAM track alignment of r4 was missing from the script
r8,SRAM origins on the M4 and M5 tracks of their pins,clock tree (global route stopped),46.3,0.0,10.0,3,,,GRT-0232: pin channels no longer found after the alignment so cells filled them
r9,SRAM grid halo back to 2 um,final,-12.1,-22.4,10.6,0,18,,18 router violations at notch pins and abutting banks; 310 ps of hold buffers on a walker path; drop estimate 1.96% VDD 3.22% VSS
r10,mirror read registers zero unless read; scan inputs buffered before hold repair,global route (stopped),-233.1,-1020.9,10.0,0,,,walker entry multiplexer routed through cells in the pin channels
r11,pin channels found with a tolerance; notch pins clear of strap corners; banks 0.1 um apart,final,105.0,0.0,14.9,0,0,55.5,clean route; drop estimate 1.80% VDD 1.78% VSS; filter compare slack 324 ps
r12,full sign-off of r11,sign-off,,,,,,,SIGNOFF FAIL: crossings (raw reset at 148 gates) slack (shift output -1.32 ns) exceptions (reasons) record; mutants 22 of 30 open
r13,outputs gated by the reset synchronizer alone; no reset-to-output bound,final,36.5,0.0,14.9,0,0,,clean route; drop estimate 1.68% VDD 1.67% VSS; filter compare slack 356 ps
r14,full sign-off of r13,sign-off,47.3,0.0,14.7,0,0,,SIGNOFF OPEN: every check passed but the pending mutants (21 of 30 with the old bench); drop 1.29%; lock not judged (run outside the project folder)
r15,frozen RTL 158c05b: ring node aligned after reset; outline height frozen,final,120.3,0.0,10.9,0,0,55.0,clean route; drop estimate 1.88% VDD 2.02% VSS; filter compare slack 367 ps
r16,full sign-off of r15,sign-off,134.2,0.0,10.4,0,0,,SIGNOFF FAIL on one item: slew 0.3208 ns at hold16991/A against 0.32 ns; mutants 29 of 30 and 20 of 20
r17,routed repair stage keeps 5% of slew and load limits in hand,eco,120.3,0.0,10.9,0,0,55.0,one cell resized; no router violation
r18,full sign-off of r17,sign-off,134.2,0.0,10.4,0,0,,SIGNOFF PASS: 28 checks passed; drop 1.29%; coverage 99.3% lines 98.6% branches
r19,clock trees in SLVT; one buffer ahead of each SRAM clock pin (tree and global route only),global route,38.2,0.0,11.2,0,,,core_clk mean insertion 499 -> 290 ps at SS after global route; port-register skew 18.3 ps SS 19.0 ps FF; setup +111.2 -> +38.2 ps as repair upsized less
r20,RTL: error-injection hold-off of two cycles (bench inject_rearm); old tree and grid; with the epoch ECO trial,eco and epoch ECO,37.2,0.0,15.2,0,0,,clean route; filter compare 261.4 ps; ECO trial 566 cells added 132 removed: setup +7.3 ps until the ECO repaired setup lost beyond 5 ps (+42.4 ps); ECO filter compare 145.2 ps
r21,SRAM grids with per-side halo; SLVT trees; repair keeps 25 ps of setup; epoch ECO,eco and epoch ECO,132.3,0.0,16.1,0,0,,clean route; filter compare 257.2 ps; ECO 566 cells added 133 removed 16 resized: setup +118.1 ps (the filter compare); router violations 0
r22,full sign-off of r21 (in a copy of the project),sign-off,149.3,0.0,15.8,0,0,,SIGNOFF PASS: 27 checks passed; lock not compared (outside the project folder); drop 1.29%; core_clk arrival 265.5 ps SS; filter cycle 270.9 ps
r23,rebuild of r21 from the current sources and the epoch ECO with its bench patch,eco and epoch ECO,118.1,0.0,16.1,0,0,,both databases bit-identical to r21 (DEF checksums); ECO 566 patch cells 133 removed 16 resized 4 moved; ECO filter compare 118.1 ps (flow); hand-off views of both built and checked
r24,full sign-off of the epoch ECO of r23 (in a copy of the project),sign-off,141.5,0.0,15.8,0,0,,SIGNOFF PASS: 29 checks passed incl. frozen (ports pins pin_order outline clock_tree) and rebuilt views; lock not compared; filter latency 4 cycles
r25,make signoff from a clean checkout of 75b615d with an empty build folder (signed-off configuration),sign-off,149.3,0.0,15.8,0,0,,SIGNOFF PASS: 29 passed with lock and record compared; databases bit-identical to r21 and r23; own checks pass on both databases
r26,the same run's sign-off of the ECO configuration,sign-off,141.5,0.0,15.8,0,0,,SIGNOFF PASS: 31 passed incl. lock record frozen rebuilt goals
r27,signoff run --release of the signed-off configuration (build of r25; commit 2644b9c),sign-off,149.3,0.0,15.8,0,0,,SIGNOFF PASS at the release bars: 29 passed
r28,signoff run --release of the ECO configuration (build of r25; commit 2644b9c),sign-off,141.5,0.0,15.8,0,0,,SIGNOFF PASS at the release bars: 31 passed
r29,make release-1.0: release 1.0 (982ce61) rebuilt from its commit in the build folder,eco and epoch ECO,132.3,0.0,16.1,0,0,,both routed DEFs match the release's checksums (views/release_1.0/def.sha256); the ECO database's frame equals the committed one
r30,release 1.1 base: epoch check in the RTL; group-0 banks flipped; spares on a 32 um grid; decap 60 pF; trunks M5-M7,eco,97.3,0.0,11.7,0,0,,22 spare islands (308 cells) too few; filter cycle 247.9 ps; SRAM clock slew TT 18 to 23 ps
r31,spare islands on a 24 um grid,eco,67.1,0.0,11.4,0,0,,47 islands 658 cells; core_clk insertion SS 267.4 ps skew 38.6 ps; ring_clk 148.6 ps (global-route parasitics)
r32,r31 with clock trunks on M4-M7 (A/B of the trunk layers),eco,57.5,0.0,11.8,0,0,,core_clk insertion SS 285.1 ps skew 41.7 ps; ring_clk 180.1 ps: trunks on M5-M7 save 17.7 and 31.5 ps
r33,capture closes the CTX_RETIRE windows (RTL),eco,72.5,0.0,14.4,0,0,,the routed repair stage removed all 19260 decap cells with the fillers: fixed in flow/eco.tcl
r34,decap 140 pF (specification 13.1); routed repair keeps the decap,eco,74.3,0.0,10.4,0,0,,44919 decap cells 8863.9 um2 140 pF placed; filter cycle 285.6 ps; router violations 0
r35,full sign-off of r34 with --record (in a copy of the project),sign-off,92.3,0.0,5.9,0,0,,SIGNOFF FAIL: 26 passed; bench coverage mutants gatesim failed on failover_edges (the bench still expected the released retire rule); frozen 4/4 rebuilt 5/5 drc and slack pass; hold 5.9 ps at an lrx_flit input register (flow read 10.4)
r36,hold margin 15 ps,eco,95.8,0.0,15.0,0,0,,router violations 0; ECO stage 30 cells added 11 resized
r37,full sign-off of r36 with --record (in a copy of the project),sign-off,120.3,0.0,11.0,0,0,,SIGNOFF PASS: 30 passed; frozen 4/4 against release 1.0's frame; rebuilt 5/5; mutants 29/30 and 20/20; coverage 99.27% and 98.59%; drop 1.29% at 103.5 mW
r38,make signoff from a clean checkout of 394a6d6 with an empty build folder,sign-off,120.3,0.0,11.0,0,0,,SIGNOFF PASS: 31 passed with lock and record compared; routed DEF bit-identical to r36; own checks pass (measure 8/8: start utilization 51.79% SLVT 2.76% core port skew 24.2/22.5 ps; scan 17 chains 13237 shifted 94 spare flops apart; xcheck; macro vias 0 faults; check_views)
r39,signoff run --release on the build of r38 (commit f2186c6),sign-off,120.3,0.0,11.0,0,0,,SIGNOFF PASS at the release bars: 31 passed; nothing pending
r40,make drc-seeds: sign-off DRC with seeds 1 to 6 on the r36 database,sign-off,,,,,,,every seed passed with 0 markers; with the default draw at least 371 of 861 windows checked (43.1%); 42 clips too empty to place
r41,release 1.2 metal-only change on the r36 database: 29 spare cells; port bits through NAND2 and XOR2 hold chains,eco,95.4,0.0,15.0,0,0,,60 changed nets routed with every other net held; 0 cells added removed resized or moved; sign-off logic checks frozen 10/10 equivalence 6/6 RTL 7/7
r42,full sign-off of r41 with --record (figures not kept),sign-off,113.3,0.0,10.8,0,0,,SIGNOFF FAIL: 24 passed; electrical (no buffer at cap_data[5:4]); design (13 bench groups); bench coverage mutants gatesim (owner_edge one edge late in the sign-off simulator)
r43,inverter pair first at cap_data[5:4]; owner runs in the last bench group,eco,95.4,0.0,15.0,0,0,,33 spare cells in 6 islands; 64 changed nets; flow hold at the new port registers +38.1 and +55.8 ps; sign-off electrical alone 13/13; masks M1-M7 and V1-V6 differ
r44,full sign-off of r43 with --record after the bench fix (build folder),sign-off,113.4,0.0,10.8,0,0,,SIGNOFF PASS: 30 passed; frozen 10/10 (cells added/removed/resized/moved 0; nets rerouted 64); equivalence 13243/13243 registers; mutants 29/30 and 20/20; coverage 99.28% and 98.59%; drop 1.29% at 103.5 mW; port skew 24.4/29.8 ps FF/SS; CI 11/11 in a clone (e830d3a)
r45,make signoff from a clean checkout of 7ead4a7 with an empty build folder,sign-off,113.4,0.0,10.8,0,0,,SIGNOFF PASS for shavano_mir (31) and shavano_mir_metal_eco (31) with lock record frozen and rebuilt compared; release 1.1 DEF bit-identical to r36 (make release-1.1-check) and release 1.2 DEF to r43; own checks pass on both (measure 8/8 each; scan 17 chains 13237 shifted; xcheck; floorplan; macro vias; check_views)
r47,make metal-drc-seeds: sign-off DRC with seeds 1 to 3 on the r43 database,sign-off,,,,,,,every seed passed with 0 markers; with r44 at least 305 of 861 windows checked; the changed nets' wires cross 66 windows and at least 44 of them were checked (make metal-drc-windows)
r46,signoff run --release of shavano_mir_metal_eco on the build of r45 (commit 7ead4a7),sign-off,113.4,0.0,10.8,0,0,,SIGNOFF PASS at the release bars: 31 passed; nothing pending (a first attempt stopped when the disk filled and was run again)
r48,release 2.0 base at core_clk 909 ps in release 1.1's floorplan and flow settings; period read from design.json,global route,38.6,0.0,15.0,0,,51.8,no endpoint fails in the flow at global route (re-read 36.5 / 14.7 ps); 353 endpoints of release 1.2's sign-off had under 202 ps; synthesized area +10.9 um2 over release 1.2 and 123.0 um2 of room left below 52%; SLVT 3.4% and LVT 7.1% of cells; not signed off
r49,make signoff from a clean checkout of c9a5dad with an empty build folder: releases 1.1 and 1.2 rebuilt from their commits,sign-off,113.4,0.0,10.8,0,0,,SIGNOFF PASS for shavano_mir (31) and shavano_mir_metal_eco (31) with lock record frozen and rebuilt compared; release 1.1 DEF bit-identical to r36 (in both release trees) and release 1.2 DEF to r43; each release's own checks pass in its tree (floorplan; macro vias; measure 8/8; scan 17 chains; xcheck); 69 min at 8 threads
r50,testbench at core_clk 909 ps: DR-17 fix and two directed filter runs; bench_seeds 240 runs and sign-off bench coverage mutants on signoff/shavano_mir_1100.toml,bench,,,,,,,old bench fails reset_edge+reset_access at 0.909 ns seed 1 (239 of 240); bench of 262d04a passes 240 of 240 at 0.909 and 1.111 ns seeds 1 to 10; mutants 29 of 30 and 20 of 20; coverage 99.28% / 98.59%
r51,release 2.0 fixes at their causes: clock trunks behind the gates; threshold plan; repair margins 45/25 ps; spare islands at port groups; fo_active copies; ready inputs one gate from their enables with the gates beside the pins; walker group mask,eco,54.3,0.0,15.0,0,0,51.85,global route +59.9 ps (r48 +38.6); ready enables +124.4 ps; replay write pins +66.2 ps; synthesized 50881 cells 7673.7 um2; 93.0 um2 left below 52%; SLVT 3.8%; leakage at SS 0.534 mW (r48 0.523); 860 spare cells in 53 islands
r52,full sign-off of the r51 database at 909 ps with --record,sign-off,68.8,0.0,4.7,0,0,,SIGNOFF PASS: 30 passed; frozen 4/4 against release 1.0's frame; rebuilt 5/5; mutants 29/30 and 20/20; coverage 99.30% and 98.64%; drop 1.57% at 126.2 mW; flow vs sign-off by class in runs/r52_correlation.rst
r53,make signoff from a clean clone: releases 1.1 and 1.2 rebuilt from their commits and release 2.0 at 86fcf42; and signoff run --release of release 2.0,sign-off,68.8,0.0,4.7,0,0,51.85,SIGNOFF PASS for shavano_mir (31) shavano_mir_metal_eco (31) and shavano_mir_1100 (31) with lock record frozen and rebuilt compared; DEFs equal to r36 r43 and r51; each release's own checks pass; --release: SIGNOFF PASS 31 passed; CI 10/10 in 596 s
r54,port budgets read once each stage after the tree has its parasitics (read_port_budgets) with a check of the reference (check_port_reference); release 2.0 re-timed and rebuilt from its netlist,eco,49.3,0.0,14.8,0,0,51.85,release 2.0 port hold at FF by make port-hold-report: link inputs 3.5 ps (old 21.3; sign-off 4.7) and link outputs 41.2 ps (old 23.4; sign-off 55.3); rebuilt database at sign-off timing only: setup +63.5 ps; hold +14.0 ps; worst port hold +17.8 ps; 4536 hold buffers (release 2.0 4028); its DEF fails the grade checksum
r55,release 2.0 rebuilt from its commit 86fcf42 (make release-2.0) in a clean clone; full sign-off of that tree,sign-off,68.8,0.0,4.7,0,0,51.85,routed DEF equal to r51 by the release checksum; SIGNOFF PASS 31 passed (frozen 4/4; rebuilt 5/5; record 19/19)
r56,first placement of shavano_mir_1k by the flow by level (called k1 before); picture runs/r56_placement_1k.png (renamed from runs/k1_placement.png),place,26.1,0.0,-6.5,,,51.80,59609 synthesized cells; outline 455.76 x 227.88 um; every class met at SS with ideal clocks (worst register_u_filter +26.1 ps)
r57,routed pass of shavano_mir_1k: port reference limit 2 ps for the 1k (ring_clk tree in two groups); upper log banks 0.072 um under the notch edge; picture runs/r57_layout_1k.png,eco,66.7,0.0,15.1,0,0,54.90,sign-off --only: setup +85.3 ps at SS and hold +12.1 ps at FF; timing clocks electrical routing lvs and rebuilt pass; drc passes on 212 of 1058 windows; power and ir stop on the locked limits (macro_mw names fakeram7_256x32 fakeram7_256x256 and fakeram_256x64 which the layout lacks); first run left 4 router violations at the notch edge
r58,bench and model of both sizes; top declared by literal name for each level,function,,,,,,,768: 240/240 bench runs (0.909 and 1.111 ns; seeds 1-10); mutants 28/30 and 20/20; coverage 99.31% and 98.64%; 1024: 120/120 bench runs; mutants 28/30 and 20/20 (first draw 0/30 with the top named by a define); coverage 99.31% and 98.64%
r59,full sign-off of shavano_mir_1k with --record on the r57 database rebuilt after RTL freeze,sign-off,85.3,0.0,12.1,0,0,54.90,SIGNOFF FAIL: 27 passed; power and ir stop on locked macro powers of three macros the design lacks (pending); stand-in drop 1.27% VSS and 0.82% VDD at 141.7 mW; mutants 28/30 and 20/20; coverage 99.31% and 98.64%; DRC 0; rebuilt 5/5
r60,CI (.ci/run) on both levels from a clean clone of 9d0de97 with an empty build folder and HOME,ci,,,,,,,19 of 19 steps passed in 1310 s (768 bench with coverage and mutants 370 s; 1k 409 s; layout steps of both levels to placement with their checks)
r61,not recorded: equivalence proofs of surviving mutants made in an earlier history that did not land; repeated as run r69,rtl,,,,,,,no record
r62,hold repair of shavano_mir_1k at its causes: pad only ends under the margin; hold first at global route; chains reordered by clock leaf after the tree; delay cells for hold; ECO rounds; picture none,eco,105.7,0.0,15.2,0,0,,hold cells 1613 (1314 hold and 299 scan-input) in 122.2 um2 against 9824 in 792.3 um2 (r57); 70646 instances; sign-off --only slack of the steps: +97.2/+12.3 +121.5/+10.9 +120.8/+10.7 ps
r63,full sign-off of shavano_mir_1k on the r62 database with --record (limits with the four macro powers and the outline goal),sign-off,120.8,0.0,11.8,0,0,,SIGNOFF PASS 29 passed; drop 1.27% VSS and 0.82% VDD at 141.49 mW; mutants 27 of 30 caught (1 equivalent; 2 set aside; 3 survived) and 20 of 20; coverage 99.31% and 98.64%; DRC 0 on the deck's sample
r64,signoff run --release of shavano_mir_1k on the r62 database (at 82cd7db, a commit that did not land, with the bench of range_drain and range_order),sign-off,120.8,0.0,11.8,0,0,,SIGNOFF PASS 30 passed at the release bars with nothing pending; record 19 of 19 against runs/signoff.csv; mutants 27 of 30 and 20 of 20
r65,CI (.ci/run) on both levels in two lanes from a clean clone of 3dbb7a8 (a commit that did not land) with an empty build folder and HOME,ci,,,,,,,19 of 19 steps passed in 847 s (14.1 minutes; lanes: 768 bench 502 s; 1k bench 556 s) beside two DRC runs
r66,make derivative-drc-seeds: sign-off DRC of the r62 database with seeds 1 to 6 beside the full run r63 (make derivative-drc-windows),sign-off,,,,,0,,all seven runs pass with no marker; at least 460 of 1058 windows checked (43.5%); 598 windows unchecked; 57 clips too empty to place
r67,make signoff in a fresh clone of 82cd7db (a commit that did not land) with an empty build folder; derivative's sign-off and all project checks again in that clone at 109e221 after the make file's fix,sign-off,120.8,0.0,11.8,0,0,,releases 1.1 1.2 2.0 SIGNOFF PASS 30 each and all six DEFs equal to their checksums; derivative FAIL at 82cd7db (timed at 0.909 ns: slack power ir); at 109e221 SIGNOFF PASS 29 passed and every project check passes; one-piece make signoff at 109e221 not run
r68,make signoff in one piece in a fresh clone of e2e616d with an empty build folder beside the locked limits (release 3.0),sign-off,120.8,0.0,11.8,0,0,,exit 0 in 2 h 52 min; six routed DEFs equal to their checksums; SIGNOFF PASS shavano_mir 31 / shavano_mir_metal_eco 31 / shavano_mir_1100 31 / shavano_mir_1k 30 (lock rebuilt record passed; mutants 29/29/29/27 of 30); every project check of the four releases passed
r69,equivalence proofs of surviving mutants 17 20 and 23 at 768 and 1024 contexts (make mutant-proof-17 mutant-proof-20 mutant-proof-23) and a known killer that must differ (make mutant-proof-bad),rtl,,,,,,,no verdict (exit 2) in every proof and no difference found: 20 at 1392 and 1400 s; 23 at 885 and 886 s; 17 at 3590 s (4 ticks) then 1190 s (4 rounds) then 889 and 898 s (8 rounds); killer differs (exit 1) in 5 s; all three survivors stay open
r70,CI (.ci/run) on both levels in two lanes from a clean clone of e2e616d with an empty build folder and an empty HOME (env -i),ci,,,,,,,19 of 19 steps passed in 911 s (15.2 minutes; 768 bench 539 s; 1k bench 609 s) beside the builds of run r68
r71,model-checked miters of surviving mutants 20 and 23 at 768 and 1024 contexts with ABC PDR from a start of zeros (make mutant-pdr-20 mutant-pdr-23) and two known killers that must fail (make mutant-pdr-bad); mutant 17 on mirror and walker,rtl,,,,,,,20 and 23 PASS at both levels: 20 in 614 and 871 s; 23 in 174 and 313 s; both killers FAIL (ltx_valid in 5 s; lost reset of bus_ctx_write in 278 s at 1024); 17 open: no difference in 12 cycles by BMC and PDR FAILs at 794 and 1215 s whose traces need inputs the receiver never gives
r72,signoff run --release of shavano_mir_1k on the build of run r68 (release 3.0 at e2e616d),sign-off,120.8,0.0,11.8,0,0,,SIGNOFF PASS 30 passed at the release bars; nothing pending; mutants 27 of 30 (17 20 23) and 20 of 20; 141.49 mW; drop 1.27%
r73,make hold-correlation LEVEL=shavano_mir_1k on the routed database of run r68: the router's timer on its own extraction and on sign-off's parasitics,sign-off,,,11.7,,,,worst hold at FF +15.15 ps on the flow's extraction and +11.72 ps on sign-off's SPEF (sign-off +11.75); filter bank we_in +16.04 against +11.72 and mirror wd_in[126] +16.03 against +12.04; the difference is extraction (data nets into SRAM pins faster and capture clock branch slower on sign-off's parasitics); failed as required without parasitics and on a cut-off FF.spef
r74,CI (.ci/run) on both levels in two lanes from a clean clone of f885153 with an empty build folder and an empty HOME (env -i),ci,,,,,,,19 of 19 steps passed in 847 s (14.1 minutes; 768 bench 484 s; 1k bench 551 s)
r75,768 block laid out again from synthesis with the RTL repair and release 3.0's flow at 909 ps (make eco); port reference limit 2 ps; tree stage keeps a placement buffer on a functional input,eco,50.9,0.0,15.0,0,0,51.85,third pass; first stopped at the port reference (ring_clk 1.1 ps at SS); second left lrx_link_up without a port buffer (sign-off electrical failed); 1746 hold and 342 scan-input buffers 149.3 um2
r76,shavano_mir_1k laid out again from synthesis with the RTL repair (make eco LEVEL=shavano_mir_1k); second pass with the tree stage's port-buffer change,eco,88.5,0.0,15.1,0,0,51.81,1154 hold and 301 scan-input buffers 104.5 um2; abstract and pins unchanged
r77,drop-rate model sustained churn at 768 and 1024 live entries (make filter-churn) seeds 1 to 500 of 40000 churn inserts gap 4 30% queries; alternatives --stash 10/12/16 and --query-hold 5,model,,,,,,,768 FAIL 15 drops in 12 of 500 runs (7.5e-7); 1024 PASS peak 4; stash 12 and 16 and query hold 5 drop none; stash 10 drops 1
r78,bench churn run on the RTL of release 3.1 (make churn-seeds CHURN=40000) seeds 1 to 24 at both levels and further seeds at 768 (25 to 224) and 1024 (25 to 124),bench,,,,,,,seeds 1 to 24 pass at both levels; 768 fails on 6 of 200 further seeds (7 inserts dropped and counted); 1024 passes 100 of 100
r79,signoff run --record --only size placement routing power slack sdc constrained exceptions on the databases of runs r75 and r76 (figures of both levels renewed in runs/signoff.csv),sign-off,70.8,0.0,11.5,0,0,,768 at 909 ps +70.8 / +11.5 ps 125.95 mW 50393 cells; 1k at 1.111 ns +105.7 / +12.8 ps 141.57 mW 59707 cells; all eight groups passed at both levels
r80,make signoff in a fresh clone of 2680735 with an empty build folder beside the locked limits (release 3.1: both levels of this checkout),sign-off,70.8,0.0,11.5,0,0,51.85,1 h 10 min; both DEFs equal to their checksums; SIGNOFF PASS shavano_mir_1100 31 and shavano_mir_1k 30 (record 19/19; mutants 28 of 30 and 20 of 20 each; coverage 99.45% / 99.04%); all project checks of both levels passed; make filter-churn did not start (CHURN_SEEDS clash) so exit 2
r81,make filter-churn in the clone of run r80 at 9c71afc (its variables renamed),model,,,,,,,768 FAIL 15 drops in 500 runs (the listed miss); 1024 PASS
r82,make sram-clock-slew on the sign-off runs of run r80 at both levels (TIMING_SIGNOFF),sign-off,,,,,,,768: 19.7 to 23.4 ps at TT over 20 macros; 1k: 19.1 to 24.3 ps over 28 macros with g_way[0].g_half[1] at 23.0 ps (44.6 ps in release 3.0)
r83,CI (.ci/run) on both levels in two lanes from a clean clone of 9c71afc with an empty build folder and an empty HOME (env -i),ci,,,,,,,19 of 19 steps passed in 730 s (768 bench with coverage and mutants 433 s; 1k 479 s)
r84,signoff run --release of shavano_mir_1k on the build of run r80 (clone at 9c71afc),sign-off,105.7,0.0,12.8,0,0,,SIGNOFF PASS 30 passed at the release bars; mutants 28 of 30 and 20 of 20; record 19/19
r85,signoff run --release of shavano_mir_1100 (768 block at 909 ps) on the build of run r80,sign-off,70.8,0.0,11.5,0,0,,SIGNOFF PASS 31 passed at the release bars; the project's pending row filter_churn stays open
