run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
tile-base,mlp_tile,db40714,place,-267,-56018,,,,4332,"original RTL, flat synthesis; the first flat run with the speed script placed at -463 ps"
tile-hier,mlp_tile,db40714,place,-4.2,-6.3,,,,4081,"original RTL, hierarchical synthesis, speed script"
tile-hier,mlp_tile,db40714,cts,-69.9,-8322,,,,4147,"before the post-tree repair"
tile-hier,mlp_tile,db40714,global route,-4.5,-15.9,,0,,4300,"detailed route stopped at 8679 violations after 32 min, superseded by tile-rework"
top-base,mlp_top,db40714,place,+7.5,0,-15.7 (FF ideal clocks),,,67828,"on the placed tile-hier views; cell area includes SRAMs and tiles"
top-base,mlp_top,db40714,cts,-533.7,-73270,,,,,"before the post-tree repair"
tile-rework,mlp_tile,c139f91,place,-3.1,-10.2,,,,2662,"AND-array multipliers, flat synthesis, speed script"
tile-rework,mlp_tile,c139f91,cts,-45.3,-5257,,,,2702,"before the post-tree repair"
tile-rework,mlp_tile,c139f91,global route,-33.4,-1853,,0,,2836,
top-rework,mlp_top,c139f91,place,0,0,,,,44536,"on the placed tile-rework views"
top-rework,mlp_top,c139f91,cts,-452.5,-40522,,,,,"before the post-tree repair"
tile-rework,mlp_tile,c139f91,detailed route,-55.2,-2890,-9.6 (FF),0,0,2836,"extracted, each corner in its own session; worst path from the merged mode flop narrow_q[0] (56 loads)"
top-rework,mlp_top,c139f91,cts,-83.1,-128.5,-84.7 (FF),,,44774,"after the post-tree repair; clk skew 150 ps at SS"
top-rework,mlp_top,c139f91,global route,-352,,,0,,,"repair stopped; placed on views of the placed tile, to be rebuilt on the routed tile"
tile-main,mlp_tile,2860dbe,place,-1.85,-8.96,,,,2514,"tree carry-save pair at edge 8; 1195 scan flops in 2 chains; Vt LVT 19.0% RVT 64.2% SLVT 16.7%"
top-main,mlp_top,6dc53f2,place,-1.39,-1.54,,,,,"on the routed tile-rework views; Vt LVT 44.3% RVT 49.2% SLVT 6.5%"
tile-main2,mlp_tile,f8f2f2f,place,0.0,0.0,,,,,"mode registers on each multiplier's operand clock gate"
tile-main2,mlp_tile,f8f2f2f,cts,-39.6,-478,,,,,"before the post-tree repair"
tile-main2,mlp_tile,f8f2f2f,global route,0.0,0.0,,0,,,"after the global-route repair"
tile-main2,mlp_tile,f8f2f2f,detailed route,+0.45,0,-10.6 (FF),0,0,2610,"extracted, each corner in its own session; two hold misses, both from scan_in ports to the first flop of a chain; Vt LVT 15.0% RVT 69.6% SLVT 15.4%; 82,903 um of wire"
tile-scanfix,mlp_tile,b385ab3,place,0.0,0.0,,,,,"scan port buffers named without brackets; chains traced clean"
tile-main3,mlp_tile,0c550c3,place,0.0,0.0,,,,,"scan inputs with 25 ps of flow hold margin; scan port buffers without brackets"
tile-main3,mlp_tile,0c550c3,cts,-39.6,-478,,,,,"before the post-tree repair; after it clk skew 17.9 ps at SS, 1216 hold buffers"
tile-main3,mlp_tile,0c550c3,global route,-0.61,-0.61,,0,,,"after the global-route repair"
tile-main3,mlp_tile,0c550c3,detailed route,-9.05,-14.6,+12.4 (FF),0,0,2610,"sign-off: setup -9.0 ps on 2 endpoints in multiplier 2 (SS), hold met, power 8.04 mW; scan-input hold fixed by the flow margin"
top-t1,mlp_top,c2ab04b,place,-38.8,-192.5,,,,,"on the routed main2 tile views; worst path request_address to control_regs read data, one period aclk to clk"
top-t1,mlp_top,c2ab04b,cts,-93.0,,,,,,"tiles tapped off the tree; clk skew 148 ps at SS (398 to 546 ps): the builder put 58 clock gates on its macro tree, SRAM gates without sinks from 192 to 770 ps; only 179 of 4263 hold endpoints repaired"
top-c1,mlp_top,c2ab04b,cts,,,,,,,"SRAM pins on the tree, macro clusters of 60 um: clk skew 170 ps, 7701 hold buffers"
top-c2,mlp_top,c2ab04b,cts,,,,,,,"-no_insertion_delay: hold repair stopped at its buffer limit (RSZ-0060) after 14342 buffers"
top-c5,mlp_top,c2ab04b,cts,-78.3,,-102 (FF),,,,"gate groups brought to one mean, SRAM gates and tiles tapped: clk skew 117 ps (428 to 546 ps), 1291 hold buffers; worst setup read_pointer to result_data, launched from a leaf at 623 ps"
top-final,mlp_top,9acea7f,place,0.0,0.0,,,,,"request payload multicycle RTL; on the routed main3 tile views"
tile-main4,mlp_tile,11f2c83,place,0.0,0.0,,,,,"setup margin 15 ps for repair"
tile-main4,mlp_tile,11f2c83,global route,0.0,0.0,,0,,,"after the global-route repair with 15 ps margin"
tile-main4,mlp_tile,11f2c83,detailed route,+15.5,0,+11.4 (FF),0,0,2597,"whole sign-off SIGNOFF PASS (26 checks); power 8.07 mW; 83,014 um of wire; scan shift simulation passes on both 610-flop chains"
top-final,mlp_top,1f7362d,cts,,,,,,,"after the post-tree repair: clk skew 117.3 ps at SS (464 to 581 ps), aclk 7.5 ps; 2548 hold buffers; 38 taps within -15 to +32 ps"
top-final,mlp_top,1f7362d,global route,-15.3,-413,-96.1 (FF),0,,,"hold repair could not mend scan paths between register groups"
top-final,mlp_top,1f7362d,detailed route,-62.8,-364,-45.4 (FF),0,0,45041,"flow extraction; 554,948 um of wire; design area includes SRAMs and tiles"
top-final,mlp_top,1f7362d,sign-off,-62.8,-364,-45.4 (FF),0,0,4472,"whole run SIGNOFF OPEN, 24 checks pass (DRC, LVS, routing, structure, power 133.2 mW, IR 1.49%, gate simulation, levels, faults); open equiv and rtl (tool rows), macros, slack, clocks, electrical; current sum and IR sum pass; scan shift passes on 17 chains"
tile-main4,mlp_tile,a94431b,sign-off,+15.5,0,+11.4 (FF),0,0,2597,"rebuilt by make signoff from a clean clone (tile 23 min to views): 83,014 um of wire and +15.48 ps as before; whole sign-off SIGNOFF PASS (27 checks)"
top-final,mlp_top,a94431b,cts,-42.8,,,,,,"rebuilt by make signoff from a clean clone on main4's views: clk skew 118.3 ps at SS (496.0 to 614.3 ps); the groups balanced to 505.7 ps moved 30 to 100 ps later once tiles and SRAM gates were tapped"
top-final,mlp_top,a94431b,global route,-14.7,-22,-37.8 (FF),0,,,"hold TNS -53 ps after repair"
top-final,mlp_top,a94431b,detailed route,-36.1,-204,-14.6 (FF),0,0,,"557,718 um of wire; 195 hold endpoints miss at FF"
top-final,mlp_top,a94431b,sign-off,-36.1,-204,-14.6 (FF),0,0,,"make signoff from a clean clone: SIGNOFF FAIL, 24 checks pass; failed macros and slack (pending rows of the last run that no longer fail) and record (figures moved from the recorded run); open equiv, rtl, clocks, electrical; own checks 8 of 10 pass, flat timing fails (setup -54.7 ps, hold -15.4 ps); 2 h 40 min in all"
top-cts2,mlp_top,8c47669,cts,-21.1,,-39.6 (FF),,,,"taps beside the tree buffer and a second balancing pass: clk skew 76.2 ps at SS (501.6 to 577.8 ps)"
top-cts2,mlp_top,8c47669,global route,+0.1,0,-53.0 (FF),0,,,"hold TNS -180 ps after repair"
top-cts2,mlp_top,8c47669,detailed route,-57.6,-336,-40.5 (FF),0,0,,"561,091 um of wire; long tree wires up to 90 ps slower than estimated; reverted"
top-cts3,mlp_top,8c47669,cts,,,,,,,"cts2 with CTS_CLUSTER_DIAMETER 20: clk skew 119.2 ps, aclk 12 ps off; not routed"
top-final_eco,mlp_top,5496d86,eco round 1,-16.1,-37,-14.7 (FF),0,0,,"220 SLVT swaps, 34 clock buffers for far register groups, 38 slew buffers, 593 hold buffers; 558,167 um of wire; flow extraction"
top-final_eco,mlp_top,5496d86,sign-off,-16.0,-37,-14.7 (FF),0,0,4474,"whole run with --record: SIGNOFF FAIL, 25 checks pass; clocks failed on a pending row that no longer failed (clock slew at TT now passes), then OPEN on port skew (81.0 ps) with --only clocks; open equiv and rtl (tool rows), slack, electrical (36 pins at SS); power 133.1 mW, IR 1.49%"
top-final_eco2,mlp_top,5496d86,eco round 2,-8.0,,,,,,"36 more swaps, 64 hold and 4 slew buffers; detailed route stopped with DRT-1231 on an untouched net, then retried with that net's wires destroyed (FLW-0968)"
top-final_eco,mlp_top,5f0ecc6,eco clock stage,-79.9,-298,-38.5,0,0,,"from final: 5 late port-register leaves moved up the tree, 30 SRAM clock gates ICGx1 to ICGx2, tile 6 tap delay (57 ps) removed, 34 far-group clock buffers; 170 nets rerouted; hold TNS -6828 ps; flow extraction"
top-final_eco,mlp_top,5f0ecc6,eco round 1,-10.1,-17,+9.5,0,258,,"66 SLVT swaps, 41 slew and 1153 hold buffers, 2142 nets rerouted; DRT-1231 retry, then 258 router violations stuck for 37 passes"
top-final_eco,mlp_top,5f0ecc6,eco round 2,-10.2,-17.1,+9.1,0,0,,"the 205 nets named by round 1's router report routed again, 5 slew and 9 hold buffers; 558,940 um of wire; sign-off --only slack,clocks,electrical: hold met, port skew passes, setup -10.2 ps on 2 endpoints, 5 slew pins at SS"
top-final_eco,mlp_top,5f0ecc6,sign-off,-10.2,-17.1,+9.1 (SS),0,0,4516,"whole run with --record: SIGNOFF OPEN, 26 checks pass (DRC 1781 s, LVS, routing 558,940 um, clocks with port skew 32.8 ps of 44.45 at SS and clock slew 44.8 ps at TT, power 133.2 mW, IR 1.49%, bench, mutants, gate simulation); open equiv and rtl (tool rows), slack (setup -10.2 ps, 2 endpoints), electrical (5 slew pins at SS, 3 at TT and FF)"
top-final_eco_split,mlp_top,196506d,eco clock stage,-79.9,-298,-38.5,0,0,,"make top-eco from final with the committed script (ECO_ROUNDS 3, long-wire splits by BUFx4f over 30 ps or 60 um); the clock stage reproduced the earlier hand-continued clock stage's figures exactly"
top-final_eco_split,mlp_top,196506d,eco round 1,-21.6,-35.5,+8.8,0,275,,"66 SLVT swaps; 58 long wires split (2 on the setup path, 56 far loads over the slew bound) and 16 slew buffers; 1156 hold buffers; 2207 nets rerouted; DRT-1231 retry, then 275 violations, unchanged by a second route of the same guides; flow slew misses 0 (were 43); setup worse than the 49.6 ps wire it split (70.5 ps with its BUFx4f); stopped in round 2"
top-final_eco_trial,mlp_top,5d29167 less the local-buffer removal,eco round 3,-11.7,-11.7,+7.6,0,0,,"one timing round of the revised eco.tcl (setup splits by BUFx12f over 40 ps, slew splits by BUFx4f) on a copy of top-final_eco, by hand with the Makefile's ECO variables: 2 setup and 28 slew splits, 17 hold buffers, 95 nets rerouted, no DRT-1231 (net25864 routed again from the start); sign-off --only slack,clocks,electrical: electrical passes at every corner (was 5 slew pins at SS), clocks pass (port skew 37.1 ps), hold +11.3/+15.5/+7.6 ps, setup -11.7 ps on 1 endpoint (g_entry[1]; g_entry[0] +6.6)"
top-final_eco_trial2,mlp_top,5d29167,eco round 4,+4.0,0,+9.9,0,0,,"one timing round of eco.tcl at 5d29167 on a copy of top-final_eco_trial, by hand with the Makefile's ECO variables: rebuffer24659 (BUFx3, 19.6 ps, 121 ps of hold room) taken off g_entry[1]'s path, 6 hold buffers, 14 nets rerouted, 0 router violations; flow report: setup +4.0 ps, hold +9.9 ps, no slew, cap or fanout miss"
top-final_eco_trial2,mlp_top,5d29167,sign-off,+4.0,0,+9.9 (FF),0,0,4522,"whole run with --record: SIGNOFF OPEN, 28 checks pass (slack, electrical, clocks with port skew 37.1 ps and clock slew 44.9 ps, DRC 1572 s, LVS, routing 559,898 um, power 133.2 mW, IR 1.49%, bench, mutants, gate simulation, faults); open equiv and rtl on tool rows only; own checks 9 of 10 (flat timing -8.5 ps setup at SS, FF passes; scan shift passes on 17 chains; top 5.9% SLVT)"
top-final (rebuilt),mlp_top,ecfd07d,route,,,,0,0,,"clean clone with an empty build: make tile-views, make top-grt, make top-finish at 8 threads; the tile's views and the top's routed database, GDS, netlist and SPEF are the same as tile-main4's and top-final's apart from dates (5_1_grt.odb's digest differs, its DEF does not)"
top-final_eco,mlp_top,ecfd07d,eco clock stage,-79.9,-298,-38.5,0,0,,"make signoff in a clean clone whose build held tile-main4, its views and top-final with matching digests, so only the ECO stage onward ran; the clock stage gave the same figures as before"
top-final_eco,mlp_top,ecfd07d,eco round 1,-13.8,-14.8,+9.8,0,275,,"66 SLVT swaps; 58 long wires split (2 setup by BUFx12f, 56 slew by BUFx4f); 1156 hold buffers; 1230 cells added, 2207 nets rerouted; DRT-1231 on packet[247]/D, retried; 275 router violations left"
top-final_eco,mlp_top,ecfd07d,eco round 2,-3.0,-3.0,+8.7,0,0,,"215 nets of the violations and net25864 routed again; 2 slew splits; rebuffer24659 taken off the setup miss; 4 hold buffers"
top-final_eco,mlp_top,ecfd07d,eco round 3,-5.2,-5.2,+10.1,0,0,,"nothing to swap or split; 16 hold buffers and 33 nets rerouted took setup from -3.0 to -5.2 ps (g_tile[7] result_valid to g_entry[0]'s entry gate)"
top-final_eco,mlp_top,ecfd07d,sign-off,-5.2,,+10.1 (FF),0,0,4522,"whole run in make signoff with --record: SIGNOFF FAIL, 26 checks pass, slack fails on 1 setup endpoint at SS (-5.19 ps), equiv and rtl open on tool rows; hold +11.3/+15.5/+10.1 ps, port skew 37.2 ps, clock slew 45.0 ps, DRC 1666 s, LVS, 559,896 um, 133.2 mW, IR 1.49%; the tile's run SIGNOFF PASS"
top-final_eco,mlp_top,85dd5ca,sign-off,-5.2,,+10.1 (FF),0,0,4522,"make signoff again in the same clean clone after the pending setup row was added (no stage made again): tile SIGNOFF PASS, top SIGNOFF OPEN, 26 checks pass, open slack (the pending setup row), equiv and rtl (tool rows); figures unchanged"
tile-main4,mlp_tile,9d297bf,route,+15.5,0,+9.3,0,0,,"first clean build: make signoff in a clean clone with an empty build folder at 14 threads; grt +15.0 ps, router markers 3902, 518, 282, 0; every figure of the recovery report equal to the earlier main4 at 8 threads; GDS to views in 31 min"
tile-main4_recovered,mlp_tile,9d297bf,sign-off,+15.0,,+11.2 (FF),0,0,2597,"whole signoff run on a copy of the first clean build's recovered tile in another folder, at -j 1 (the build itself was stopped before its sign-off runs): SIGNOFF PASS, 27 checks pass, 7.92 mW; recovery SLVT 16.2 to 5.2%, RVT 69.2 to 76.4%, leakage at TT 45.13 to 20.56 uW"
top-final,mlp_top,9d297bf,grt,+6.0,0,+13.5,0,,,"first clean build: placement as close1 to close3, planned tree with chains by leaf: clk spread 38.7 ps at SS and 45.9 ps at FF, aclk 6.3 ps; 827 hold buffers after the tree (RSZ-0064 left some under the margin), 438 at grt; no overflow, 13.7% of the routing resource used"
top-final,mlp_top,9d297bf,route,,,,0,437,,"stopped after ten iterations of detailed route (11381, 2254, 1659, 878, 729, 615, 566, 533, 488, 464, 437 markers; about 2 min an iteration after the first 13): 435 of 437 rectangle-only markers on the trunk's double-width wires (M5 376, M4 58, M6 3), which the layers' width tables forbid; the trunk's rule keeps double spacing only from 4e9313b"
tile-main4_recovered,mlp_tile,4e9313b,recovery,+15.0,0,+11.3,0,0,,"second clean build (make signoff, empty build folder, 14 threads, from 15:16): tile GDS at 15:40, recovery and views at 15:47, every figure equal to the first build; views with the power netlist, mode SDCs, per-corner SPEF and Vt report (VT PASS)"
top-final,mlp_top,4e9313b,grt,+0.5,0,+7.9,0,,,"second clean build: trunk rule with double spacing only; spread 38.7 ps at SS as before, 827 hold buffers after the tree, 635 at grt; grt ended 16:29"
top-final,mlp_top,4e9313b,route,-30.5,-105.9,+2.8,0,0,,"detailed route 8573, 686, 223, 3, 2, 2, 0 markers in 32 min; final report at 17:07: setup -30.5 ps (fill unit group gate enable), 56 slew misses; tiles 4 to 7 clocked 32 to 37 ps ahead of tiles 0 to 3"
top-final,mlp_top,4e9313b,sign-off timing,-30.5,-107.7,+4.2,0,,,"signoff run --only slack,clocks,electrical on run final by hand (2 jobs, own --out): hold met; setup 14 endpoints, scan outputs -12.7 ps, slew 56 pins at SS, clock slew at TT 112 of 5806 pins up to 263 ps (far leaf groups), port skew 51.1 ps on g_tile[3].activation[68]"
top-final_eco,mlp_top,4e9313b,eco clock stage,-48.9,,-7.0,0,1143,,"33 leaf buffers at far register groups, 67 nets rerouted; whole-top detailed route stopped twice on DRT-1231 on untouched pins (nets destroyed and routed again); third attempt left 1143 markers on 153 nets (1130 metal spacing on M1 and M2, mostly against VDD and VSS) after 1 h 19 min; the build was stopped in timing round 1 at the end of the session"
top-cts1,mlp_top,69967d5,cts,,,,,,,"trial on a copy of top-final's 3_place.odb (4e9313b): register groups by region and the leaf check; stopped by the check (its slew read in the wrong unit)"
top-cts2,mlp_top,69967d5,cts,,,,,,,"trial as cts1 with cluster diameter 20 um: stopped by the leaf check, 2 leaves over (41.3 um, 60.4 ps at SS)"
top-cts4,mlp_top,69967d5,cts,+21.6,,+15.0,,,,"trial as cts2 with leaf buffers moved to their centroid and setup margin 25 ps: 6 buffers moved, stopped by the same 2 leaves"
top-cts5,mlp_top,69967d5,cts,+24.9,0,+14.2,,,,"trial with register groups of at most 40 um: leaf check passed, 616 leaves, farthest register 35.4 um, worst leaf slew 47.5 ps at SS"
top-grt5,mlp_top,69967d5,grt,-13.2,-13.2,,0,,,"cts5 taken through global route (2 threads): repair from -176.4 ps to -13.2 ps, one endpoint, the result output gate's enable (gate at the root, clocked about 157 ps)"
top-cts6,mlp_top,5562455,cts,+26.1,0,+15.0,,,,"trial with the wide gates cloned by band (entry gates 7 each, output gate 3), each tapped at 404 to 420 ps: leaf check passed, 616 leaves, 35.4 um, 47.5 ps"
tile-main4_recovered,mlp_tile,5562455,sign-off,+15.0,,+11.2 (FF),0,0,2597,"third clean build (make signoff, empty build folder, 12 threads, from 20:06): tile flow, recovery and views as in every earlier build; its sign-off on 3 jobs beside the top's flow: SIGNOFF PASS, 26 checks, 7.92 mW"
top-final,mlp_top,5562455,route,+12.8,0,-12.4,0,0,,"third clean build: leaf check 642 leaves, 33.2 um, 50.8 ps; spread 55.1 ps at SS and 83.4 ps at FF; tree setup +25.2, 1217 hold buffers; grt +25.3, 745 hold buffers; detailed route 8331, 597, 251, 5, 0 in 26 min; tiles within -6.7 to +6.1 ps of their median; hold miss on one scan shift path; 30 slew misses"
top-final_eco,mlp_top,5562455,eco,+9.6,0,+9.5,0,0,,"clock stage: 10 buffers, 87-1-1-0 markers; timing round: 24 splits, 66 hold buffers, 1317-9-11-0 markers; 26 slew misses left on gated clock nets (ICGx2 gates, which the ECO did not size); functional-mode recovery then read -86.2 ps on 5 scan endpoints; build stopped"
top-final_eco_recovered,mlp_top,8de1d96,sign-off,-91.7,,+9.0 (FF),0,0,4363,"make signoff at 8de1d96 on copies of the third build's tile and top runs (stamps matched): ECO with gates sized to ICGx3/x4, 31 min, 0 markers; recovery SLVT 6.8 to 1.5%, RVT 56.7 to 77.0%; whole run SIGNOFF FAIL, 28 checks pass (equiv, rtl, lvs, drc, ir 1.46%, clocks, electrical), slack fails on 5 scan endpoints in the func mode at SS"
top-final,mlp_top,f4ae01d,cts,-95.5,-208.8,+15.0,,,,"scan ports at their 40% budget in the flow's mode: repair stops at -95.5 ps on 6 endpoints led by scan_out[3] (the port net's kept placement buffers); 5337 hold buffers; stopped at global route and reverted"
top-scan3,mlp_top,0843da3,cts,+7.7,0,-48.2,,,,"trial on the placement of f4ae01d with the port's kept buffers removed and chain ends with local loads: placement repair +8.8 ps, tree +7.7 ps (2 endpoints under the margin), one scan shift hold path at -48.2 ps left by the tree stage's repair"
top-final_eco_recovered,mlp_top,0843da3,recovery,+10.1,0,+9.3 (FF),0,0,,"make signoff at 0843da3 on the tile of 5562455 (stamps matched): route 7711, 628, 195, 7, 0 markers, setup +0.6 ps in the flow's mode; ECO clock stage 8 buffers and 3 gates sized, timing round 10 swaps and 104 cells, 0 markers, setup +1.2 ps, hold +9.3 ps; recovery in the func mode: setup +15.3 to +10.1 ps at SS, SLVT 6.8 to 1.8%, RVT 57.5 to 78.3%, no slew miss; sign-off not ended at the time of this row"
tile-main4_recovered,mlp_tile,5166ca0,sign-off,+15.0,,+11.2 (FF),0,0,2597,"make signoff at 5166ca0 (no stage made again; tile built at 5562455): SIGNOFF PASS, 26 checks"
top-final_eco_recovered,mlp_top,5166ca0,sign-off,+10.1,,+9.3 (FF),0,0,4356,"make signoff at 5166ca0 (no stage made again; top built at 0843da3): SIGNOFF PASS, 29 checks; 132.7 mW, IR 1.46%, clock slew at TT 36.6 ps, port skew 33.4 ps, 0 DRC and router markers; an earlier sign-off of the same database at 0843da3 failed only on its stale pending row"
top-base-grt,mlp_top,5166ca0,flat at grt,-32.7,-133.8,+6.1,,,,"flat timing (scripts/flat_timing.sh, func and shift) of the signed-off build's global-route database (built at 0843da3) with global-routing parasitics and the signed-off tile: SS setup -32.7 ps on scan_in paths into tiles 0 to 3, hold +6.1 ps; FF setup +148.3 ps, hold +12.2 ps in both modes"
top-ctsA,mlp_top,219b78c,cts,,,,,,,"trial on the placement of the 0843da3 build: LVT clock cells and gates sized for 200 ps of slew before the balance (6 gates, the band-4 result gates from 381 and 359 ps to ICGx4_ASAP7_75t_L): clk spread 21.6 ps at SS and 36.2 ps at FF at the tree stage (49.8 and 78.7 before); the aclk balance put 26 LVT buffers in one step and left aclk 158 ps behind clk, so its 5,059 hold buffers are not comparable"
top-grtB,mlp_top,219b78c,cts,,,,,,,"trial from the global placement of the 0843da3 build with the tile views bounded at 40/30/25 ps and the converging aclk balance: 2,209 slew misses at placement, 2,876 buffers on 2,205 nets (+0.6% area); tree: clk spread 26.2 ps at SS and 40.1 ps at FF, aclk -1.7 ps; 5,163 hold buffers, repair ended at +15.0 ps"
top-grtB,mlp_top,219b78c,grt,-7.4,-16.3,,0,,,"flow mode at global route: 7 endpoints at tile scan_in pins (scan_in[2] into tile 1 worst); 683 hold buffers; flat timing at grt with the signed-off tile (350 ps scan budget): SS setup -24.7 ps on scan_in paths, hold +22.5 ps; FF setup +148.5 ps, hold +6.8 ps; tiles 4 to 7 about 25 ps later than tiles 0 and 1 at SS"
top-final,mlp_top,259044a,place,+0.1,0,,,,,"release build attempt (make signoff, empty build folder, 12 threads): tile SIGNOFF PASS (setup +12.8 ps, hold +10.7 ps at FF, 7.95 mW); top placement: 677 slew misses, 723 buffers on 671 nets; tree stopped by the leaf check (one group root 47.2 um from its register)"
top-final,mlp_top,efec4c6,cts,,,,,,,"tree stage of efec4c6's scripts run by hand on the placement of 259044a: second leaf pass moved 3 group roots; leaf check passed (651 leaves, 27.1 um, 42.9 ps at SS); clk spread 21.4 ps at SS and 37.1 ps at FF, aclk spread 3.7 ps, aclk -2.8 ps from clk"
top-final,mlp_top,efec4c6,grt,-48.8,-51.0,+15.0,0,,,"tree and global route of efec4c6's scripts on the placement of 259044a (3 threads): 5,479 hold buffers at the tree, 679 at grt; two endpoints miss, the scan_in[0] pins of tiles 0 and 1; flat timing at grt with the tile of 259044a: SS -53.9 ps (scan_in[0] to tile 0) and -6.1 ps (scan_in[2] to tile 1), next +12.8 ps, hold +15.5 ps; macros -7.3 ps and aclk +2.1 ps from the clock's mean"
top-split,mlp_top,efec4c6,grt,-8.2,,,,,,"trial on that global-route database: a BUFx12f_ASAP7_75t_SL half way along each wire of more than 20 ps on the failing paths (6 wires), legalised, incremental global route: -48.8 to -8.2 ps; with a 12 ps threshold (7 wires) -23.6 ps"
tile-main4_recovered,mlp_tile,66fed31,signoff,+12.8,0,+10.7,,0,2595.41,"release build (make signoff NUM_CORES=12, fresh clone, empty build folder): SIGNOFF PASS, 26 checks; 7.95 mW; recovery SLVT 16.6 to 5.4%, leakage at TT 46.05 to 21.48 uW; equal to efec4c6 and 4b33914"
top-final,mlp_top,66fed31,route,-19.18,,+7.74,0,0,,"release build: tree 5,479 hold buffers, 651 leaves; grt -48.8 ps, 679 hold buffers; final report -19.18 ps at g_tile[0] scan_in[0], next +10.4 ps; equal to 4b33914"
top-final_eco,mlp_top,66fed31,eco,+10.62,0,+10.09,,0,,"release build ECO: clock stage, timing round with 9 splits (8 plans found no point outside the tiles' halo), 40 cells, 78 nets rerouted; two tile pins left at 40.52 and 40.13 ps against 40 ps at SS"
top-final_eco_recovered,mlp_top,66fed31,signoff,+10.1,0,+10.2,,0,,"release build: SIGNOFF FAIL on electrical alone (g_tile[4] activation[38] 40.52 ps, g_tile[1] bias[32] 40.16 ps at SS); 28 checks pass; 133.6 mW; SLVT 7.2 to 1.2%; own checks: flat timing at SS -1.8 ps (tile_last[4] to tile 7 pass_last), read-back clk +18.6/+13.8/+9.3 ps"
tile-clkT,mlp_tile,66fed31,views,,,,,,,"trial: the tile's SS view written again on the build's tile with clk at 20.7/18.9 ps (the tile trunk's mean at SS) in place of 38.7/34.0 ps: pass_last setup arc -28.8 to -23.6 ps, clock tree paths 188.6-217.8 to 184.2-213.4 ps"
top-final_shift,mlp_top,66fed31,eco,-0.20,-0.20,,,0,,"trial (8 threads) on a copy of the build's routed top: split points moved out of a macro's halo by at most 5 um, tile-pin splits at 3/4: 17 splits, 0 slew misses, but a setup split on the scan_in[0] route moved and setup fell to -0.20 ps"
top-final_shift2,mlp_top,66fed31,eco,+10.83,0,+10.09,,0,,"trial (8 threads): the line tried whole before a point is moved; 17 splits, 0 slew misses (the two pins to 14.7 and 17.0 ps), 0 router markers; one split buffer's input at 318.99 ps against 320 ps (tile-pin split at 3/4)"
top-final_shift3,mlp_top,66fed31,eco,+10.77,0,+10.09,,0,,"trial (12 threads, timing round on top-final_shift2's clock-stage database) of the committed split fix: every split half way, moved out of a macro's halo only where the line has no free point; 17 splits, 0 slew misses (the two pins at 18.6 and 21.8 ps, worst tile pin 36.4 ps at SS), 0 router markers"
tile-derate,mlp_tile,66fed31,views,,,,,,,"trial: as tile-clkT with set_timing_derate -late -clock 0.95 (cells and nets) ahead of the setup pass of write_abstract.tcl: the same arcs to the last digit (pass_last setup -23.6 ps), so the late clock derate does not reach the setup arcs"
top-final_shift3_recovered,mlp_top,66fed31,signoff,+10.03,0,+10.19,,0,4760.3,"trial (3 threads, beside the build at 453cc48): recovery of top-final_shift3 (4,775 s; SLVT 7.2 to 1.4%, RVT 51.1 to 78.6%, 0 slew misses after) and a whole signoff run on it with 3 jobs: slack, electrical (worst tile pin 37.45 ps at SS), clocks and every other judged check pass; SIGNOFF FAIL on levels and record only, since its folder held no sign-off run of the tile, so the tiles' power was left out (69.99 mW); no sign-off"
tile-main4_recovered,mlp_tile,453cc48,signoff,+12.8,0,+10.7,,0,2595.41,"release 1.0 build (make signoff NUM_CORES=12, fresh clone, empty build folder): SIGNOFF PASS, 26 checks; 7.95 mW; recovery SLVT 16.6 to 5.4%, leakage at TT 46.05 to 21.48 uW; views equal to 66fed31's byte for byte"
top-final,mlp_top,453cc48,route,-19.18,,+7.74,0,0,,"release 1.0 build: tree 5,479 hold buffers, 651 leaves; grt 679 hold buffers; route and final report equal to 66fed31 (database digests equal)"
top-final_eco,mlp_top,453cc48,eco,+10.77,0,+10.1,,0,,"release 1.0 build ECO: clock stage as at 66fed31; timing round with 17 splits (8 moved out of a tile's halo), 21 hold buffers, 40 cells, 78 nets rerouted, 0 router markers; 0 slew misses"
top-final_eco_recovered,mlp_top,453cc48,signoff,+10.03,0,+10.19,,0,4760.3,"release 1.0 build: SIGNOFF PASS, 29 checks; 133.57 mW; worst tile pin 37.45 ps of 40 at SS; SLVT 7.2 to 1.4%, own-cell leakage 58.90 to 27.74 uW; own checks: flat timing at SS -5.7 ps (three paths into tile 7), read-back clk +18.6/+13.8/+9.3 ps"
