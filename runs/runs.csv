run,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
avu_place_1,avu,3_place,-139.7,-3.2,,,,,counters at the channel cross; scan and reset-release exceptions; joined scan chains; through-bus repeaters
avu_place_2,avu,3_place,57.9,0.0,-5.8,,,113107,guides dropped before repair; counter and result guides; through-bus drivers fixed
avu_slice_4_cts_1,avu_slice,4_cts,33.4,0.0,5.2,,,8624,SLVT clock tree with a skew limit of 25 ps; constraints read again after the tree; setup and hold repaired at SS and FF
avu_slice_5_route_1,avu_slice,5_1_grt,25.5,0.0,7.3,11,,8675,register file moved to x 71.28 and value macros lowered by 2.16 um; global route from 525 tracks over capacity to 11
avu_slice_5_route_2,avu_slice,6_final,32.6,0.0,7.8,11,0,8675,M5 blocked over the register file pin column; router violations from 4 to 0; extracted; utilization 45.53%
avu_sched_5_route_1,avu_sched,5_1_grt,79.6,0.0,6.0,1259,,15648,channels 17.28 um; gap above the north row 6.72 um and between the rows 15.36 um; global route from 13740 tracks over capacity to 1259; detailed route not started
avu_slice_5_route_3,avu_slice,6_final,37.1,0.0,7.1,6,0,8676,buffers on the inputs that drove gates from the pin (repair removed the one on vw_valid); tree routing and extraction run again; utilization 45.54%
place_all_1,avu_slice,3_place,23.5,0.0,,,,,all levels from commit 1b1d0af
place_all_1,avu_sched,3_place,116.3,0.0,,,,,all levels from commit 1b1d0af
place_all_1,avu,3_place,70.7,0.0,,,,,all levels from commit 1b1d0af; partitions as placed abstracts
slice_signoff_1,avu_slice,6_final,46.1,0.0,5.9,0,0,2689.6,"whole sign-off: 26 checks pass, gatesim failed on start-up assertions (fixed after)"
avu_route_1,avu,5_1_grt,70.7,0.0,6.8,0,,113818,global routing adjustment 0.08 and none on M4; from 315 tracks over capacity at 0.15 to 0
avu_route_1,avu,6_final,81.2,0.0,5.5,0,0,113818,slice views from its routed layout and scheduler views from its clock tree stage; extracted; no GDS while the scheduler is unrouted
avu_sched_5_route_2,avu_sched,6_final,121.4,0.0,7.0,0,0,16365,banks at the north and south edges with the logic between; north row mirrored; channels 20.736 um; outline 120.528 um; closed channels in global placement; scan_en slew repaired in shift mode; utilization 48.08%
slice_signoff_2,avu_slice,6_final,46.1,0.0,5.9,0,0,2689.6,"whole sign-off: SIGNOFF PASS, 28 checks"
place_all_2,avu_sched,3_place,92.7,0.0,,,,,"commit c5fa64e; chains 1,313 flops over the limit"
flat_timing_1,avu,6_final,38.9,0.0,5.3,,,,flat with every level's netlist and parasitics (top of 15:01); func and shift at SS and FF; crossing setup +169.9 and hold +46.8; insertion within 10.2 ps and skew 25.7 ps
avu_sched_signoff_1,avu_sched,6_final,101.7,0.0,7.4,0,0,4991.6,"eight scan chains; runs 1 to 3: register file macro entry, assertions after reset, all twelve bench runs; 27 checks pass"
release_1,avu,6_final,110.1,0.0,6.2,0,0,,"make signoff at b0cd1d6: partitions pass all but record; top fails structure, crossings, equiv, electrical (through-bus slew, reset port buffers)"
release_2,avu,6_final,100.5,0.0,6.4,0,0,,"make signoff at 7b2d33c: partitions SIGNOFF PASS; top fails equiv and rtl (configuration) and constrained in shift; IR 1.72% at the bumps"
sched_rate_3,avu_sched,6_final,106.8,0.0,8.4,0,0,,"pair choice counts a row busy until its drain command: mirrored 8-tile 16.86 to 16.36 cycles a pair-tile"
release_3,avu,6_final,57.7,0.0,8.5,0,0,,"make signoff at 2c9864d: slice and scheduler SIGNOFF PASS; top SIGNOFF OPEN, equiv and rtl open as faults of the command; every own check passes but flat-timing-bad (since mended)"
top_hold_1,avu,4_1_tree,31.5,0.0,6.2,,,,"hold need at the input flops by cause; delay cells for hold: 4,608 cells to 2,098 on one tree database"
release_4,avu,6_final,103.3,0.0,5.8,0,0,,"make signoff at d24cb46: SIGNOFF PASS at all three levels, every own check passes; top 25,628 placed cells, 2,857 hold cells"
eco_1,avu_sched,6_final,111.9,0.0,8.3,0,0,,"ECO revision on release_4's routed scheduler: 116 cells added, 6 removed, 28 moved; SIGNOFF PASS avu_sched_eco"
eco_1,avu,6_final,61.9,0.0,5.8,0,0,,"ECO revision on release_4's routed top: 1,644 cells added, 1,116 removed, 125 moved; SIGNOFF PASS avu_eco"
release_5,avu_slice,6_final,46.1,0.0,5.9,0,0,,"make signoff at 825758b: SIGNOFF PASS; release bars pass"
release_5,avu_sched,6_final,117.3,0.0,8.3,0,0,,"make signoff at 825758b: SIGNOFF PASS; release bars pass"
release_5,avu,6_final,103.3,0.0,5.8,0,0,,"make signoff at 825758b: SIGNOFF PASS, every own check passes; release bars pass"
release_5,avu_sched_eco,6_final,111.8,0.0,8.3,0,0,,"ECO revision in the same make signoff: 116 cells added, 6 removed, 184 resized, 28 moved; SIGNOFF PASS; release bars pass"
release_5,avu_eco,6_final,61.9,0.0,5.8,0,0,,"ECO revision in the same make signoff: 1,644 cells added, 1,116 removed, 590 resized, 125 moved; SIGNOFF PASS, own checks pass; release bars pass"
grade_1100mhz_1,avu_slice,6_final,-44.9,-1.696,,,,,"release_5's layouts timed at 909 ps: u_mac.local_sum (ripple accumulate synthesized for 1,000 ps), u_mac.product, u_writeback.file_write_data"
grade_1100mhz_1,avu_eco,6_final,-29.1,-0.086,,,,,"release_5's ECO top at 909 ps: val_valid to vw_valid and in_ready, val_data to vw_data; base top +12.3, schedulers +26.3 and +20.8"
top_inputs_1100mhz_1,avu,6_final,9.2,0.0,4.8,,0,,"flow's figures: routed repair on the extracted design, then 254 hold cells swapped for smaller ones and 5 taken out; from -13.8 ps"
eco_1100mhz_1,avu_eco,6_final,5.3,0.0,8.5,,,,"ECO stage on the 909 ps base with a routed repair: 2,108 cells added, 1,069 removed, 90 moved; at 1.0 GHz +96.3"
release_6,avu_slice,6_final,29.9,0.0,10.2,,0,,"make signoff at c5d8ce1: SIGNOFF PASS at 1.0 GHz (+120.9) and 1.1 GHz (the figures here)"
release_6,avu_sched,6_final,67.2,0.0,9.6,,0,,"make signoff at c5d8ce1: SIGNOFF PASS at 1.0 GHz (+158.2) and 1.1 GHz"
release_6,avu,6_final,17.4,0.0,7.7,,0,,"make signoff at c5d8ce1: SIGNOFF PASS at 1.0 GHz (+108.4) and 1.1 GHz; every own check passes at both grades"
release_6,avu_sched_eco,6_final,59.6,0.0,5.7,,0,,"ECO revision in the same make signoff: 109 cells added, 5 removed, 68 moved; SIGNOFF PASS at 1.0 GHz (+150.6) and 1.1 GHz"
release_6,avu_eco,6_final,5.3,0.0,8.5,,0,,"ECO revision in the same make signoff: 2,108 added, 1,069 removed, 90 moved; SIGNOFF PASS at 1.0 GHz (+96.3) and 1.1 GHz; own checks pass"
drc_review_1,avu_slice,6_final,,,,,0,,"design-rule deck at --seed 1, 2 and 3 on the release_6 layout: no judged marker"
drc_review_1,avu_sched,6_final,,,,,0,,"design-rule deck at --seed 1, 2 and 3 on the release_6 layout: no judged marker"
drc_review_1,avu,6_final,,,,,0,,"design-rule deck at --seed 1, 2 and 3 on the release_6 layout: no judged marker"
drc_review_1,avu_sched_eco,6_final,,,,,0,,"design-rule deck at --seed 1, 2 and 3 on the release_6 layout: no judged marker"
drc_review_1,avu_eco,6_final,,,,,0,,"design-rule deck at --seed 1, 2 and 3 on the release_6 layout: no judged marker"
release_7,avu_slice,6_final,39.3,0.0,7.3,,0,,"make signoff at 310d682: SIGNOFF PASS at 1.0 GHz (+130.3) and 1.1 GHz (the figures here); 22 spare clusters"
release_7,avu_sched,6_final,86.2,0.0,8.9,,0,,"make signoff at 310d682: SIGNOFF PASS at 1.0 GHz (+177.2) and 1.1 GHz; 38 spare clusters"
release_7,avu,6_final,32.2,0.0,6.3,,0,,"make signoff at 310d682: SIGNOFF PASS at 1.0 GHz (+123.2) and 1.1 GHz; 54 spare clusters; every own check passes at both grades"
release_7,avu_sched_eco,6_final,60.1,0.0,7.4,,0,,"make signoff at 310d682: SIGNOFF PASS at 1.0 GHz (+151.1) and 1.1 GHz"
release_7,avu_eco,6_final,31.7,0.0,9.6,,0,,"make signoff at 310d682: SIGNOFF PASS at 1.0 GHz (+122.7) and 1.1 GHz; every own check passes at both grades"
release_7,avu_metal_eco,6_final,,,,,,,"make signoff at 310d682: SIGNOFF FAIL (setup -11.4 ps at 1.0 GHz, slew, crossings, bench); first metal attempt"
metal_eco_1,avu_metal_eco,6_final,30.7,0.0,9.6,,0,,"second metal attempt at 9f1fed6 on release_7's ECO top: SIGNOFF FAIL at both grades on slew (18 pins at SS) and the goals cells_added/removed; own checks pass"
metal_eco_2,avu_metal_eco,6_final,30.8,0.0,9.6,,0,,"third metal attempt at e802824 on release_7's ECO top: SIGNOFF PASS at 1.0 GHz (+121.8) and 1.1 GHz; 46 spares, 84 nets rerouted, no cell added or removed; own checks pass"
release_8,avu,6_final,32.2,0.0,6.3,,0,,"make release at bba48c3: SIGNOFF PASS under the release bars at 1.0 GHz (+123.2) and 1.1 GHz; layouts identical to release_7; every own check passes"
release_8,avu_eco,6_final,31.7,0.0,9.6,,0,,"make release at bba48c3: SIGNOFF PASS under the release bars at both grades; every own check passes"
release_8,avu_metal_eco,6_final,30.8,0.0,9.6,,0,,"make release at bba48c3: SIGNOFF PASS under the release bars at 1.0 GHz (+121.8) and 1.1 GHz; every own check passes"
release_9,avu,6_final,32.2,0.0,6.3,,0,,"make signoff at 0023818: SIGNOFF PASS with --record at all twelve configurations; 58 of 58 steps; layouts and recorded figures identical to release_7 and metal_eco_2"
release_9,avu_eco,6_final,31.7,0.0,9.6,,0,,"make signoff at 0023818: SIGNOFF PASS at both grades; every own check passes"
release_9,avu_metal_eco,6_final,30.8,0.0,9.6,,0,,"make signoff at 0023818: SIGNOFF PASS at 1.0 GHz (+121.8) and 1.1 GHz; every own check passes"
spare_share_1,avu,6_final,,,,,,109.4,"make spare-cover on release_9's top: grid 54 clusters (2.74%); pitches 60-68 um 64-66; fewest within 34 um of every free place 40 (2.05%)"
release_10,avu,6_final,45.4,0.0,3.5,,0,,"make signoff at c4ee1eb: counter read cut by a clk reset mended; SIGNOFF PASS with --record at all twelve configurations; top +136.4 at 1.0 GHz"
release_10,avu_eco,6_final,19.8,0.0,9.5,,0,,"make signoff at c4ee1eb: ECO stage on the new top (moved 144 of 262); SIGNOFF PASS at both grades, +110.8 at 1.0 GHz"
release_10,avu_metal_eco,6_final,16.9,0.0,9.1,,0,,"make signoff at c4ee1eb: metal stage on the new ECO top (47 spares, 87 nets, revision bit from the ID decode); SIGNOFF PASS at both grades, +107.9 at 1.0 GHz"
release_11,avu,6_final,45.4,0.0,3.5,,0,,"make release at cae9703 (build inputs of c4ee1eb): SIGNOFF PASS with --release at all twelve configurations, figures equal to the record"
release_11,avu_eco,6_final,19.8,0.0,9.5,,0,,"make release at cae9703: SIGNOFF PASS with --release at both grades"
release_11,avu_metal_eco,6_final,16.9,0.0,9.1,,0,,"make release at cae9703: SIGNOFF PASS with --release at both grades"
