run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-14,synthesis,,,,,,683240
synth-7,synthesis,,,,,,648336
place-1,detailed placement,-0.052,-0.28,-0.657,,,865342
place-2,detailed placement,0.207,0.00,-0.500,,,869074
ci-1,floorplan (failed),,,,,,
ci-2,global placement,,,,,,
ci-3,detailed placement (checks failed),,,,,,
place-3,detailed placement,0.615,0.00,-0.530,,,864928
cts-1,clock tree,0.013,0.00,0.050,,,980734
place-4,detailed placement,0.202,0.00,-0.580,,,863752
cts-2,clock tree,0.024,0.00,0.049,,,976278
cts-3,clock tree,0.024,0.00,0.050,,,966184
cts-4,clock tree (insertion over 2.7 ns),,,,,,965141
route-1,routed (sign-off slew and setup failed),-0.733,-2.72,-0.033,0,0,976472
route-2,routed (sign-off slew and setup failed),-0.047,-0.10,0.010,0,0,984602
route-3,routed (sign-off setup and 4 electrical pins failed),-0.184,-0.66,0.032,0,0,987955
eco-1,routed ECO (sign-off hold and SRAM clock slew failed),0.155,0.00,-0.278,,0,988169
eco-2,routed ECO (sign-off timing passed),0.447,0.00,0.029,,0,988140
signoff-2,full sign-off on eco-2 (SIGNOFF PASS; KLayout DRC 0),0.447,0.00,0.029,0,0,988140
antenna-1,stricter antenna deck on eco-2 (0 items; worst ratio 196.6 of 200),,,,,0,988140
eco-trial,finish stage as the new ECO hook on route-3's routing (3 root stages: mean 1.944 to 2.091 ns; flow figures),0.265,,0.059,,,
place-5,placement with a column store fence (HPWL +42%; detailed placement failed DPL-0033; not kept),,,,,,
signoff-3a,make signoff from an empty build folder (SIGNOFF FAIL on slack; own clock-tree failed),-0.005,-0.01,-0.005,0,0,987378
eco-3,finish stage with ECO rounds on the routing of signoff-3a (flow figures),0.077,0.00,0.048,,,
eco-4,finish stage with leaf driver copies on the routing of signoff-3a (flow figures),0.091,0.00,0.048,,,
signoff-3,make signoff with the finish stage redone (SIGNOFF PASS; signoff.mk PASS),0.091,0.00,0.048,0,0,987491
antenna-2,stricter antenna deck on signoff-3 (0 items; worst ratio 198.2 of 200),,,,,0,987491
release-1.0,make signoff from an empty build folder at 43060a1 then signoff run --release (SIGNOFF PASS both; signoff.mk PASS; layout equal to signoff-3),0.091,0.00,0.048,0,0,987491
repeat-1,make final from an empty build folder at 28efb4e (netlist and DEF equal to signoff-3; GDS equal by layout comparison),0.091,0.00,0.048,0,0,987491
signoff-trial,signoff run on the signoff-3 build with committed views and 11 planted faults (SIGNOFF PASS),0.091,0.00,0.048,0,0,987491
eco1-trial-1,ECO 1 first patch on the 1.0 layout (sign-off failed on fanout and record),0.090,0.00,0.049,,0,988163
eco1-trial-2,ECO 1 extended patch (a wrong cut point gave -4.158 ns in round 1; round 2 stopped with RSZ-0074),-4.158,,0.049,,,
eco1-trial-3,ECO 1 as committed (sign-off with --record on 18 checks passed),0.088,0.00,0.049,,,988422
release-1.1,make signoff from an empty build folder at cf94991 (fde-eco1 faults missed through make's LAYOUT) then make signoff and signoff run --release at e2b2a01 in the same build (SIGNOFF PASS both; signoff.mk PASS),0.088,0.00,0.049,0,0,988422
unused-states-1,forced unused phase codes on the 1.0 netlist (7 of 8 cases fail as the known miss; 8 of 8 pass later on the 1.1 RTL and netlists),,,,,,
eco1-trial-4,ECO 1 with the counts (304 cells; frame-end path through the front end's done),-0.118,,0.050,,,
eco1-trial-5,ECO 1 with the register block's frame-end mask (290 cells; pending row +0.203),0.097,,0.049,,,
eco1-trial-6,ECO 1 with the valid masks (415 cells; a far branch on a 1.0 state decode),-0.846,,0.049,,,
eco1-trial-7,ECO 1 with shield buffers (stopped after round 1; fault OR on a long net),-0.356,,0.050,,,
eco1-trial-8,ECO 1 with drive buffers and the loop fix (sign-off equiv failed on unit outputs),0.120,,0.049,,,
eco1-trial-9,ECO 1 as committed at d420679 (equiv frozen rtl pass),0.124,,0.048,,,991880
release-1.1-2,make signoff-layout LAYOUT=eco1 with --record then signoff run --release in the working build at d420679 (SIGNOFF PASS fde-eco1 both; every own check; not from empty),0.124,0.00,0.048,0,0,991880
unused-states-2,forced unused codes of the phases and counts (132 of 132 pass on the 1.1 RTL and netlists; 117 known misses on 1.0),,,,,,
review-counts,fresh review of the counts change with its own Icarus simulation of the patched RTL (DR-28 open: late decision after a unit fault in 155 of 166 runs; DR-29 and DR-30 fixed in the text; doc/design_review.rst),,,,,,
eco1-trial-10,ECO 1 third cut with the DR-28 fix in the working build at 74c890e (SIGNOFF PASS fde-eco1 and every own check; stage order by handle so not the released layout),0.107,,0.050,,0,992078
release-1.1-3-empty,make signoff from an empty build folder at 74c890e then at cabb39c in the same folder (stopped: views of the working build differed; then SIGNOFF PASS fde and SIGNOFF FAIL fde-eco1 on record),0.093,,0.050,,,
eco1-trial-11,ECO 1 stage sorted by name in two folders from two 1.0 layouts built from empty (same final netlist and DEF),0.096,,0.050,,,
unused-states-3,decision cases of the unused-state run (12 of 24 fail on the second cut; 156 of 156 pass on the third cut's RTL and synthesized netlist; 141 known misses on 1.0; the review's bench 0 late decisions in 166 runs),,,,,,
release-1.1-3,make signoff with --record at d782866 in a folder holding a copy of the 1.0 layout built from empty then signoff run --release at 6afe816 (SIGNOFF PASS fde and fde-eco1; signoff.mk PASS; release 33 passed with 21 of 21 faults; not one from-empty run),0.096,0.00,0.050,0,0,992094
release-1.1-4,make signoff from an empty build folder at f1db2a3 then signoff run --release in the same folder (SIGNOFF PASS fde 31 and fde-eco1 33 with lock and record; signoff.mk PASS; release 33 passed with 21 of 21 faults; same netlist and DEF as release-1.1-3),0.096,0.00,0.050,0,0,992094
power-2,estimate after the tree of the 2.0 base (36.52 mW with 1.1's tree; 34.22 mW with sg13g2_buf_8 leaves; 51.48 mW for those leaves on 1.1's RTL as p2),,,,,,
layout-2.0-1,first routed 2.0 layout with no non-default rule on any clock net (tree 2.184 to 2.811 ns skew 0.627; sign-off clocks failed on 263 ps of slew at four staging pins; stopped before drc and faults),0.203,0.00,0.040,0,,
layout-2.0-2,2.0 layout of da169d4 signed off in the working folder with --record (SIGNOFF FAIL: 31 passed and faults 13 of 15 with two planted faults that had not kept up with 2.0; every own check passed; power 37.20 mW),0.171,0.00,0.014,0,0,978577
release-2.0,make signoff from an empty build folder at 2452b8a (SIGNOFF PASS fde 32; signoff.mk PASS) and the release run (SIGNOFF PASS fde 33); final netlist and DEF equal to layout-2.0-2; power 37.20 mW,0.171,0.00,0.014,0,0,978577
layout-2.1-head,2.0's design rebuilt at 1431483 in a working folder to try the new port-timing window and the reset-assertion check (port timing 12 of 12 with box hold +0.025 ns; reset assertion failed at the box outputs -1.928 ns),0.171,0.00,0.014,0,,
layout-2.1-1,start clear with neighbour spreads of 0.85 and 0.4 ns on every port (loop's store gate enable -0.61 ns at global route),-0.514,,0.033,0,,
layout-2.1-2,start clear with 2.0's spreads (stopped after global route at -0.15 ns),-0.15,-0.15,,,,
layout-2.1-3,2.0's RTL with spreads of 0.85 and 0.4 ns (stopped after global route at -0.46 ns),-0.46,-4.53,,,,
release-2.1-try,make signoff from an empty build folder at 96e46ec (stopped at detailed route: test_mode and rst_n reached box_tdata through the reset gate in the flow's timing at -0.97 ns),-0.97,-184.91,,,,
layout-2.1-4,box port held by the synchronized reset and the flow's 2.3 ns reset-tree bound (stopped at global route: repair held at -0.97 ns on 1005 clear pins),-0.97,-497.6,,,,
layout-2.1-5,97557ce in a working folder: routed and signed off there (SIGNOFF FAIL: 28 passed; parasitics on three spare tie nets; slew 1 ps over at two feature SRAM data pins; rebuilt; the reset_tree_delay fault; power 36.54 mW; views check fails at box_tdata[0]),0.110,0.00,0.050,0,0,982470
layout-2.1-6,8f70a25: layout-2.1-5 routed with the ECO's open-net mend and SRAM slew margin (sign-off at f8c856c: 31 passed; the reset-tree fault's script; clock skew 0.664 ns; reset assertion pix_tready -0.937 ns),0.104,0.00,0.050,0,0,982490
layout-2.1-7,a4f46ae: pix_tready and the box gates on a synchronizer stage of their own (setup miss behind a nor2_2 without a stronger size),-0.434,,0.010,,,
layout-2.1-8,3caa5f0: layout-2.1-7 routed with a buffer behind weak stages (port timing and reset assertion pass; clock skew 0.667 ns),0.157,,0.010,0,0,976829
layout-2.1-9,e7b9fdc: the ports gated by the synchronizer's second stage sized up after the tree (crossings pass; clock skew 0.619 ns),0.237,,0.010,,,
layout-2.1-10,4a132fb: layout-2.1-9 routed with the latest clock leaves fed one stage higher (clock skew 0.529 ns; crossings; port timing and reset assertion pass),0.244,,0.033,0,0,974333
release-2.1,make signoff from an empty build folder at c130de5 (SIGNOFF PASS fde 32; signoff.mk PASS; release run at c130de5 failed only in the box_hold_buffer fault's build, at b9f77f2 SIGNOFF PASS fde 33); layout-2.1-10 with two finish-stage buffer names swapped; power 36.07 mW,0.244,0.00,0.033,0,0,974333
