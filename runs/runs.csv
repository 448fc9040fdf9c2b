run,date,stage,rtl,cells,registers,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_1,2026-12-21,synthesis,6a7c2f5 and working tree,201130,40956,40369,,-69 (estimate),,,,,place_1.rst
place_1,2026-12-21,placement,6a7c2f5 and working tree,225274,40956,46127,65.4,+58.6,0,,0.099 density,,place_1.rst
groute_1,2026-12-21,global route trial,6a7c2f5 and working tree,225274,40956,46127,65.4,,,,25% of die over capacity (peak 147%),,place_1.rst
synth_2,2026-12-21,synthesis,working tree,217459,43130,42110,,-111 (estimate),,,,,place_2.rst
place_2,2026-12-21,placement with unit fences,working tree,,43130,49459,67.2,-707.2,-65929,,0.098 density,,place_2.rst
synth_3,2026-12-21,synthesis,df25c4f,210600,43522,41679,,-69 (estimate),,,,,place_3.rst
place_3a,2026-12-21,placement (centre 64 um),df25c4f,,43522,47681,65.1,+56.8,0,,0.099 density,,place_3.rst
place_3,2026-12-21,placement (centre 80 um),7f72cfe,239682,43522,47662,65.1,+63.9,0,,0.099 density,,place_3.rst
synth_4,2026-12-21,synthesis (4 lanes),01751d9,166505,32506,35440,,-75 (estimate),,,,,place_4.rst
place_4,2026-12-21,placement (4 lanes),01751d9,188701,32506,40141,65.0,+55.0,0,,0.099 density,,place_4.rst
groute_4,2026-12-21,global route trial (4 lanes),01751d9,188701,32506,40141,65.0,-602.9,-168248,,29% of die over capacity (peak 263%),,place_4.rst
cts_4,2026-12-21,clock tree (4 lanes),01751d9,202683,32506,40783,66.0,+22.3,0,+15.0 (FF),,,cts_4.rst
route_4,2026-12-21,global route after the tree (4 lanes),01751d9,202683,32506,40783,66.0,-363.6,-68858,-27.9 (SS),110586 tracks; 24.6% of die over capacity (peak 391%),,route_4.rst
equiv_2,2026-12-21,"equivalence of the synthesized, placed and routed netlists: EQUIVALENT (37 to 46 s)",0298ccf,90747,20317,,,,,,,,equiv_2.rst
synth_5,2026-12-21,synthesis (release_1 clean clone),80b3e40,82615,20317,25478,,-245 (estimate),,,,,release_1.rst
place_5,2026-12-21,placement (release_1),80b3e40,90729,20317,28222,64.1,+69.4,0,,,,release_1.rst
cts_5,2026-12-21,clock tree and repair (release_1),80b3e40,,20317,28614,65.0,+46.2,0,+15.0 (FF),,,release_1.rst
groute_5,2026-12-21,global route and repair (release_1),80b3e40,,20317,28865,65.0,+30.4,0,+15.0 (FF),13005 tracks over the derated capacity; none over the real tracks,,release_1.rst
route_5,2026-12-21,detailed route on extracted wires (release_1),80b3e40,,20317,28865,65.0,+29.0,0,+9.5 (FF),,0,release_1.rst
final_5,2026-12-21,ECO round and fill (release_1),80b3e40,97309,20317,28907,66.0,+28.9,0,+14.3 (FF),,0,release_1.rst
place_6,2026-12-21,placement with port buffers,8964bb9,,20317,28256,64.1,+66.7,0,,,,release_1.rst
cts_6,2026-12-21,clock tree and repair,8964bb9,,20317,28657,65.0,+45.2,0,+15.0 (FF),,,release_1.rst
groute_6,2026-12-21,global route and repair,8964bb9,,20317,28900,65.0,-21.4,-89,+13.6 (FF),none over the real tracks,,release_1.rst
route_6,2026-12-21,detailed route on extracted wires,8964bb9,,20317,28900,65.0,+14.4,0,+7.7 (FF),,0,release_1.rst
final_6,2026-12-21,ECO round and fill,8964bb9,,20317,28964,66.0,+14.3,0,+15.1 (FF),,0,release_1.rst
check_6,2026-12-21,"sign-off --only slack,electrical on final_6 (slack pass; 21 slew misses at SS)",8964bb9,,20317,28964,66.0,+28.4,0,+11.8,,0,release_1.rst
synth_7,2026-12-21,synthesis,8fcc719,82597,20317,25478,,-106 (estimate),,,,,release_2.rst
place_7,2026-12-21,placement,8fcc719,,20317,28275,64.1,+69.7,0,,,,release_2.rst
cts_7,2026-12-21,clock tree and repair,8fcc719,,20317,28603,65.0,+46.3,0,+15.0 (FF),,,release_2.rst
groute_7,2026-12-21,global route and repair,8fcc719,,20317,28750,65.0,-204.7,-527.4,+15.0 (FF),none over the real tracks,,release_2.rst
route_7,2026-12-21,detailed route on extracted wires with via resistance,8fcc719,,20317,28750,65.0,-137.0,-219.9,+9.4 (FF),,0,release_2.rst
final_7,2026-12-21,two ECO rounds and fill,8fcc719,96819,20317,28829,65.3,+10.1,0,+14.8 (FF),,0,release_2.rst
release_2,2026-12-21,"whole sign-off of a clean clone (FAIL: rtl; open: mutants, goals)",8fcc719,96819,20317,28829,65.3,+37.9,0,+14.0,,0,release_2.rst
rtl_2,2026-12-21,"sign-off --only rtl on the build of release_2, builder listed under retimed (pass)",c62a905,96819,20317,28829,65.3,,,,,,release_2.rst
mutants_3,2026-12-21,"sign-off --only bench,mutants on a clean clone (pass: 26 of 30, 15 of 20 in control)",7e40d45,,,,,,,,,,mutants_3.rst
release_3,2026-12-22,"whole sign-off of a clean clone (OPEN: goals)","layout 5bf1529, sign-off 96861ab",96819,20317,28829,65.3,+37.9,0,+14.0,,0,release_3.rst
drc_2,2026-12-22,"sign-off --only drc with seeds 2 to 5 on the layout of release_3 (pass, about 242 of 473 windows with release_3)",96861ab,96819,,,,,,,,0,drc_2.rst
model_throughput,2026-12-22,"cycle model of the revised expander (workload 21,904 cycles of expansion at four lanes and T = 32, period 22,510 with the present build; 19,250 and 19,716 with the group-first seed search at T = 16 and a 17,500-cycle build)",058eff1,,,,,,,,,,model_throughput.rst
lane_1,2026-12-22,"synthesis of one lane alone, 10,061 cells on 71a3de2; lane bench, workload query 112.1 cycles (142.3 on 71a3de2)",7f26c4b,10861,2771,1571,,+4 (estimate),,,,,lane_1.rst
measure_3,2026-12-22,"wire delay, per-layer RC and via resistance from the kit (fail: placement 34.3% and 110.8%, global route 17.2% and 48.2%)","layout ff7b030",,,,,,,,,,measure_3.rst
measure_4,2026-12-22,"wire delay, placement figure at the median detour (fail: placement 29.2% and 80.2%, global route 17.2% and 48.2%)","layout ff7b030",,,,,,,,,,measure_4.rst
route_9,2026-12-22,"flow to final with the per-layer wire set-up, sign-off --only parasitics,slack (pass)","ff7b030 layout scripts, set-up of measure_4",,,29035,66,+58.7,0,+12.2,"12,813 derated tracks at global route",0,route_9.rst
synth_b1,2026-12-22,trial synthesis of the builder alone,71a3de2,12939,2381,1643,,-86 (ideal wires),-2985 (ideal wires),,,,build_cycles.rst
synth_b2,2026-12-22,trial synthesis of the builder alone,4793e37,13426,2478,1704,,-82 (ideal wires),-1500 (ideal wires),,,,build_cycles.rst
synth_b3,2026-12-22,trial synthesis of the builder alone,2113fed,13570,2477,1706,,-91 (ideal wires),-4212 (ideal wires),,,,build_cycles.rst
synth_b4,2026-12-22,trial synthesis of the builder alone,4350a12,13712,2546,1743,,-70 (ideal wires),-5978 (ideal wires),,,,build_cycles.rst
place_8a,2026-12-22,placement with each lane held to the zone of its stack (trial),8fcc719 and working tree,,20317,,,-158.7,-42043,,global route stopped: 1387232 tracks of first-route overflow and edges short of real tracks,,route_8.rst
groute_8b,2026-12-22,global route and repair with the flanks' port channels at 30% density (trial),8fcc719 and working tree,,20317,28895,65.0,-54.6,-456.4,+14.2 (FF),7207 tracks over the derated capacity,,route_8.rst
groute_8,2026-12-22,global route and repair with M5 to M7 held back a tenth,33b3a5f,,20317,28824,65.0,-10.4,-22.4,+12.7 (FF),5169 tracks over the derated capacity; none over the real tracks,,route_8.rst
route_8,2026-12-22,detailed route on extracted wires,33b3a5f,,20317,28824,65.0,+8.9,0,+8.9 (FF),,0,route_8.rst
final_8,2026-12-22,three ECO rounds and fill,33b3a5f,,20317,28910,66.0,+36.2,0,+14.8 (FF),,0,route_8.rst
groute_8c,2026-12-22,global route and repair with the placer given the same routing capacity (trial),33b3a5f and working tree,,20317,28821,65.0,-6.5,-6.5,+11.2 (FF),5038 tracks over the derated capacity; none over the real tracks,,route_8.rst
trial_size_2,2026-12-22,"trial synthesis of the revised expander at four lanes (T = 8: 93,110 cells; T = 16: 102,871; T = 32: 118,645; 82,615 before the revision)",728e667,102871,28798,28993,,-293 (estimate),,,,,trial_size_2.rst
bench_2,2026-12-22,"sign-off --only bench on the revised expander (FAIL: workload and stress runs on the documented cycle figures of the one-cluster design; sector_cycles 22,140, build 20,116)",7072334,,,,,,,,,,bench_2.rst
bench_3,2026-12-22,"sign-off --only bench on the frozen revised RTL (pass after the figures were restated: workload 19,265, build 16,579, isolated 32,812, fence 118,030)",989b713,,,,,,,,,,bench_3.rst
measure_5,2026-12-22,"wire delay, global-route layer figures fitted on gcell paths (fail: placement 26.1% and 78.8%, global route 15.1% and 41.5%, against the flow's own extraction)","layout 3328c9a",,,,,,,,,,measure_5.rst
route_10,2026-12-22,"flow to final with the fitted global-route figures, flow extraction only","3328c9a RTL, set-up of measure_5",,,34570,68,+41.4 (final stage),0,+12.8 (FF),"2,034 derated tracks at the first global route",0,measure_5.rst
release_4,2026-12-22,"clean clone to GDS and whole sign-off (SIGNOFF FAIL: gatesim, 2 of 24; goals pass at 19,265 cycles)",0a08c1d,103557,,34448,64.1,+60.2,0,+13.5 (FF),,0,release_4.rst
release_5,2026-12-22,"clean clone to GDS and whole sign-off (SIGNOFF FAIL only on the stale gatesim pending row; all 24 gate-level runs pass; goals pass at 19,265 cycles)",30b27b1,103845,28963,34807,64.3,+40.7,0,+14.3 (FF),,0,release_5.rst
release_6,2026-12-22,"clean clone to GDS and whole sign-off (SIGNOFF PASS; own checks pass but the listed wire delay miss)",077701b,103845,28963,34807,64.3,+40.7,0,+14.3 (FF),,0,release_6.rst
rtl_3,2026-12-23,"rtl check of the builder without its retimed exception: fails on 1,383 builder registers with unpacked arrays (release_6 layout), passes 7 of 7 with the arrays packed","13f557a (and 922061a for the failing check)",103643,28963,34343,67,+46.5 (final stage),0,+10.5 (FF),,0,rtl_3.rst
views_2,2026-12-23,"stand-alone SDC of both modes at three corners, read-back check and hand-off folder, on the release_6 layout (slack equal to the project SDC within 0.001 ps)",077701b layout,,,,,,,,,,views_2.rst
release_7,2026-12-23,"clean clone to GDS and whole sign-off, stopped after the electrical check failed on the unbuffered port pt_valid",aa8b517,103625,28963,34343,67,+46.5 (final stage),0,+10.5 (FF),,,release_7.rst
release_8,2026-12-23,"release 1.0: clean clone of 7088ad1 to GDS and whole sign-off (SIGNOFF PASS; own checks pass but the listed wire delay miss and the views, whose SDC generator stopped; views, check and hand-off pass on the same build at c8a4ad0)",7088ad1,103625,28963,34343,64.3,+61.0,0,+10.8 (FF),,0,release_8.rst
views_3,2026-12-23,"stand-alone SDC timed against the project SDC at every port by the views sessions, on the release_8 layout (within 0.001 ps but cfg_rdata[2] at typical, 4.876 ps tighter, the folded credit spread); check seen to fail on two broken generators",7088ad1 layout,,,,,,,,,,views_3.rst
release_9,2026-12-23,"release 1.0: clean clone of 2d0ffc5, the release commit, to GDS, whole sign-off, own checks and hand-off (SIGNOFF PASS; own checks pass but the listed wire delay miss; hand-off built and checked, stand-alone SDC timed against the project SDC; layout and hand-off files byte for byte those of release_8)",2d0ffc5,103625,28963,34343,64.3,+61.0,0,+10.8 (FF),,0,release_9.rst
mutant_proofs,2026-12-23,"make mutant_proofs: mutants 15, 95 (94) and 99 (98) proved to change no output; 23 in three parts on 2d0ffc5: the lane part proved, the sizes and settings parts undecided after 3,600 s, so 23 stays a survivor; seen to fail on mutant 14",13f557a RTL,,,,,,,,,,mutant_proofs.rst
eco_1,2026-12-23,"ECO 1 on release_9's routed database before fill (working build): 456-cell ECO netlist, 463 cells added, 0 removed or moved; setup +12.33 ps SS and hold +5.00 ps FF in the flow's extraction; frozen, lock, design, bench (19,265 cycles), equivalence, four-state, unit, floorplan, scan shift and hand-off view checks pass; whole sign-off not run",421ba97 to d835baa,,,34400,68,+12.33 (flow),0,+5.00 (FF; flow),,0,eco_1.rst
release_10,2026-12-23,"first clean-clone run of release 1.1 at 8c4f138, stopped short: kdc_eco1 refused --release with --record; three sign-off runs at once ran out of memory and the two in the clone ended without a verdict; layouts equal to release_9 and eco_1; own checks pass but SRAM power (no sign-off power table) and the listed wire delay miss; both hand-off folders built and checked",8c4f138,,,34400,68,,,,,,release_10.rst
eco_2,2026-12-23,"whole sign-off of kdc_eco1 with --record on the eco_1 layout (clone of 8c4f138): 27 checks pass, clocks fails (64.2 ps clock slew at TT on one status_period flop, limit 60); setup +53.3 ps SS, hold +2.2 ps FF; mutants 28 of 30 and 18 of 20; record rows written",8c4f138,104200,29037,34400,67.5,+53.3,0,+2.2 (FF),,0,eco_2.rst
eco_3,2026-12-23,"ECO 1 with a leaf buffer of its own for 53 far flops (7a1ce97) on release_9s database: 459 cells added; flow +19.12 ps setup SS, +9.26 ps hold FF, clock pin slew 60.0 ps SS; sign-off slack 42 of 42 (setup +61.0 ps SS, hold +8.7 ps FF) and clocks 16 of 16",7a1ce97,,,34400,68,+61.0,0,+8.7 (FF),,0,eco_3.rst
release_11,2026-12-24,"clean-clone release run of release 1.1 at 4b9c9d9: make signoff gave SIGNOFF PASS for kdc (29 checks) and SIGNOFF FAIL for kdc_eco1 for want of the ECO's synthesis (a make prerequisite expanded before its definition); the command run again by hand in the clone after building it gave SIGNOFF PASS kdc_eco1 (30 checks, release bars); own checks pass but the listed wire delay miss; both hand-off folders built and checked",4b9c9d9,104200,29037,34400,67.5,+61.0,0,+8.7 (FF),,0,release_11.rst
floorplan_lanes,2026-12-24,"synthesis and floorplan at 5 and 10 lanes with the stack rows of 7bc1faa: both place legally (the earlier script stopped with MPL-0041 at 5 lanes and MPL-0034 at 10)",199cc2f,116663 (5 lanes); 173994 (10 lanes),,,57.6 (5); 57.1 (10),,,,,,floorplan_lanes.rst
seed_order,2026-12-24,"seed search order: the testbench's shapes from 28,137 to 130,405 cycles a sector to 17,297 to 20,168; a switchback rail stays at 24,738 (missed); held-out line-like sectors at most 221 hops from the first 16 seeds (1,089 in slot order)",05c8d1c to 40e179d,,,,,,,,,,seed_order.rst
build_cycles_2,2026-12-24,"builder spreads a leaf a cycle: workload-like builds of 2,047, 2,000 and 1,800 points from 18,945, 18,865 and 18,303 to 17,414, 17,348 and 16,986 cycles; unit bench 153 sectors pass",7428011,105173,,,,,,,,,build_cycles_2.rst
bench_4,2026-12-24,"testbench on release 1.2's RTL: workload 19,294, build 16,579, isolated 32,806, fence 117,882 cycles; build-share sectors 17,038 to 17,483 (limits 19,103 and 19,150); shapes pass but the switchback rail (24,738, listed miss)",a7a0b4f and 40e179d,,,,,,,,,,bench_4.rst
route_11,2026-12-24,"release 1.2 in the working tree: flow to final (+53.05 ps setup SS, +14.95 ps hold FF, 0 router violations, 17,552 delay cells from hold repair) and make signoff --record: SIGNOFF PASS kdc, 28 checks; setup +61.2 ps SS, hold +14.4 ps FF; own checks pass but the listed wire delay miss and the switchback rail (shapes_open)",14f7a77,105660,,34425,68,+61.2,0,+14.4 (FF),1246 tracks,0,route_11.rst
pop_order,2026-12-24,"cycle model, frontier pop order on the switchback rail: newest first 25,130 against 25,468 cycles first-in first-out (1.3%), up to 924 worse on workload-like sectors; a hop about 131 cycles, 93 of them query latency and 13 frontier wait; first-in first-out kept, rail stays missed",6342d4c and working tree,,,,,,,,,,pop_order.rst
mutant_proofs_2,2026-12-24,"proofs for the mutant survivors of release 1.2 (renumbered by the new RTL): 16 and 94 proved (114 s), 14 fails as the bad input, 24 undecided with one of three parts proved",06155d7,,,,,,,,,,mutant_proofs_2.rst
release_12,2026-12-24,"clean-clone release run of release 1.2 at 6342d4c: make signoff gave SIGNOFF PASS kdc (28 checks), setup +61.2 ps SS, hold +14.4 ps FF, figures equal to route_11; own checks pass but the listed wire delay miss and the switchback rail (shapes_open); hand-off folder built and checked",6342d4c,105660,,34425,68,+61.2,0,+14.4 (FF),,0,release_12.rst
rail_options,2026-12-24,"cycle model, what would close the switchback rail: a label stream of the sole open cluster gains about 100 cycles; 24 tags give 20,406 and 32 tags 19,847 cycles (16 tags 25,468); no latency change alone reaches the aim; 24 tags estimated near 116,000 cells, over the fit; RTL unchanged",0ce42b1 and working tree,,,,,,,,,,rail_options.rst
retire_1,2026-12-24,"tag retirement, cycle model then RTL: switchback rail 24,738 to 18,667 testbench cycles (goal 21,200), workload 19,294 to 19,208, generated helix 23,190 (listed miss); model families 19 of 35 and 34 of 69 one-cluster sectors over the goal before, 4 and 6 after; flow to final in its own build folder: +30.77 ps setup SS, +14.65 ps hold FF, 0 router violations; bench, coverage and mutants (28 of 30, 19 of 20) pass",5e80830,111894,,35525,70,+30.8,0,+14.65 (FF),,0,retire_1.rst
release_13,2026-12-24,"clean-clone release run of release 1.3 at 41d2869: make signoff --record gave 26 checks passed and rtl failed (the record arrays read as a memory, mended in d12588c); setup +58.8 ps SS, hold +12.1 ps FF, IR 1.84%, 103.7 mW; own checks pass but the listed wire delay miss and the generated helix (shapes_open)",41d2869,111505,,35181,69,+58.8,0,+12.1 (FF),,0,release_13.rst
extend_1,2026-12-25,"extension of kept records, cycle model then RTL: 800 cm helix 18,765 to 20,698 testbench cycles in four orders (was up to 21,239), 300 cm helix 22,137 to 24,245 (was 22,243 to 24,996, listed miss), generated helix 23,190 to 22,212; model: any number of records or early labels leave the 300 cm helix over the goal; synthesis only (112,144 cells); documented testbench figures unchanged",cbe14f0,112144,30091,30121,,,,,,,extend_1.rst
release_14,2026-12-25,"clean-clone whole sign-off of release 1.3 at d12588c (clone of e808d00): SIGNOFF PASS kdc, 27 passed; setup +37.2 ps SS, hold +10.2 ps FF, IR 1.80%, 104.7 mW; own checks pass but the listed wire delay miss (24.1%, 76.2%) and the generated helix (shapes_open)",d12588c,111505,,35359,69,+37.2,0,+10.2 (FF),,0,release_14.rst
release_15,2026-12-25,"clean-clone release run of release 1.4 at d9dee58, stopped after the electrical check failed on one pin over its slew limit (load_slew43974/A, 368.6 ps against 320 ps at SS) that the ECO rounds had left; 15 checks passed before the stop; flow final +45.59 ps setup SS, +14.85 ps hold FF; the mended ECO (b5c8676) on a copy of its build folder left no slew violation",d9dee58,112144,,35530,70,+45.6 (flow),0,+14.85 (flow FF),,0,release_15.rst
release_16,2026-12-25,"clean-clone release run of release 1.4 at b5c8676: SIGNOFF PASS kdc, 27 passed; setup +59.2 ps SS, hold +14.2 ps FF, IR 1.85%, 104.1 mW, mutants 27 of 30 (new survivor 2); own checks pass but the listed wire delay miss (24.1%, 79.1%) and the helices",b5c8676,112126,,35530,70,+59.2,0,+14.2 (FF),,0,release_16.rst
bench_5,2026-12-25,"+test=shapes holds the six shape periods exactly (17,309 to 18,698 cycles); a copy of the merge table that never extends a kept record (mutant survivor 2) now fails it on the ring (17,281) and the switchback rail (18,667); every sign-off bench run passes; RTL unchanged",b5c8676,,,,,,,,,,bench_5.rst
bench_6,2026-12-25,"the testbench takes each generator draw in a statement of its own, because argument order is left to the simulator and the two simulators had sent other points from the same seed; the project simulator's stimulus is unchanged and the sign-off simulator now gives the same cycles (+test=chain 191,046, was 191,686); RTL unchanged",b5c8676,,,,,,,,,,bench_6.rst
mutant_proofs_3,2026-12-25,"survivor 24 on release 1.4 with a 3,600 s limit a part: lane proved, sizes (frame 8) and settings (frame 14) undecided; no proof",b5c8676,,,,,,,,,,mutant_proofs_3.rst
bench_7,2026-12-25,"the sign-off mutant of survivor 2 stops the extension of tag 13 alone and left the six shapes unchanged; the 800 cm helix in its second order moved to +test=shapes, held exactly to 18,765 cycles, which a copy never extending tag 13 moves to 18,778 (fails); taken back after run function_19, whose gate-level shapes run overran 20 minutes; RTL unchanged",b5c8676,,,,,,,,,,bench_7.rst
release_17,2026-12-25,"release run of dae6ba1 (clean clone), stopped in the sign-off command after its LVS check when run bench_6 changed the testbench; its final DEF was byte for byte that of release_16",b5c8676,,,,,,,,,,release_18.rst
release_18,2026-12-25,"clean-clone release run of 17b01f8 (release 1.4 RTL, testbench of bench_5 and bench_6): SIGNOFF PASS kdc, 27 passed; final DEF, recorded figures and pictures byte for byte those of release_16; setup +59.2 ps SS, hold +14.2 ps FF, IR 1.85%, 104.1 mW, mutants 27 of 30 (survivor 2 left: the command's mutant blocks tag 13 alone); own checks pass but the listed wire delay miss and the helices; hand-off folder built",b5c8676,112126,,35530,70,+59.2,0,+14.2 (FF),,0,release_18.rst
function_19,2026-12-25,"sign-off function checks alone on 7c9c327 (helix held exactly in +test=shapes): bench and coverage pass, mutants 28 of 30 and 19 of 20 (survivor 2 caught), gatesim fails: final-netlist +test=shapes gave no verdict within 20 minutes; the testbench change was taken back",b5c8676,,,,,,,,,,function_19.rst
reroot_1,2026-12-25,"root moves, sweeps of marked words, retirement from one free tag and two preferences (release 1.5): 300 cm helix 21,934 to 23,180 cycles in four orders (22,137 to 24,245 on release 1.4), generated helix 21,509 (22,212), workload 19,166; copies with two and four records a tag 21,720 to 22,561 and 21,597 to 22,043, all over the goal; synthesis 114,602 cells; flow in the working tree setup +19.5 ps SS, hold +14.8 ps FF (flow figures), no router violation",fcf53c0,114602,,,,,,,,,reroot_1.rst
release_19,2026-12-25,"clean-clone release run of a3c5f27 (release 1.5 RTL fcf53c0 with its testbench): SIGNOFF FAIL kdc, 26 passed, gatesim failed on the final netlist's +test=shapes (no verdict in 20 minutes, listed); setup +28.3 ps SS, hold +14.4 ps FF, IR 2.27%, 103.7 mW, mutants 28 of 30 and 19 of 20 (survivors 16, 24, 94), coverage 99.9% and 99.6%; workload 19,166 and the shapes exact in the sign-off simulator",fcf53c0,114584,30257,35674,70,+28.3,0,+14.4 (FF),,0,release_19.rst
