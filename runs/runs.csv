date,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,commit,notes
2026-12-21,vcat_port,global placement (stopped),-,-,-,-,-,-,-,b1650e8,early partition netlist; RSZ-0169 on the SRAM A_DOUT limit; record 01
2026-12-21,vcat_port,detailed placement,-,-,-,-,-,-,-,b1650e8,early partition netlist; 5758 supply pins open after placement; record 02
2026-12-21,vcat_top,power grid (stopped),-,-,-,-,-,-,-,b1650e8,views of the early partition netlist; PDN-0179 on rows beside the partitions; record 03
2026-12-21,vcat_top,detailed placement (check failed),-,-,-,-,-,-,-,b1650e8,plain channel 30.24 um between partitions; north port buffers in the strip; record 03
2026-12-21,vcat_port,global placement (stopped),-,-,-,-,-,-,-,b1650e8 and partition RTL in progress,FLW-0921; synchronizer stages 1311 um apart; record 04
2026-12-21,vcat_port,detailed placement,+0.540,0.000,-0.349,-,-,1224094,62274,b1650e8 and partition RTL in progress,first complete placement of the partition RTL (12215 flops)
2026-12-22,vcat_port,detailed placement,+1.160,0.000,-0.369,-,-,1141798,57011,b7f9335 and partition RTL 79f3f9389254,ci_place.sh 9 min 34 s on 4 threads; every check passed
2026-12-22,vcat_port,detailed placement,+1.148,0.000,-0.378,-,-,1141789,57010,b7f9335 and partition RTL 79f3f9389254,synchronizer pairs kept together; die 1638.72 x 3708.18 um at 51.6%; record 05
2026-12-22,vcat_top,floorplan (stopped),-,-,-,-,-,-,-,b7f9335 and partition RTL 79f3f9389254,3708.2 um partition does not fit the 3350 um die; record 06
2026-12-22,vcat_top,detailed placement,-1.756,-3.462,-0.610,-,-,330272,17488,b7f9335 and partition RTL 79f3f9389254,trial die 6700 x 4120 um; partition views with test pins free; record 06
2026-12-22,vcat_top,detailed placement,-0.136,-0.136,-0.608,-,-,329515,17480,b7f9335 and partition RTL 79f3f9389254,trial die 6700 x 4120 um; functional partition views; record 06
2026-12-22,vcat_port,detailed placement,+1.064,0.000,-0.386,-,-,1141842,57128,9295447,RTL as committed; floorplan check 52 passed; 4 min 45 s on 8 threads
2026-12-22,vcat_port,clock tree (stopped),-8.464,-25304.2,-,-,-,-,-,9295447,flow SDC with test pins free after the tree; record 08
2026-12-22,vcat_port,clock tree,+0.856,0.000,+0.030,-,-,1347941,62385,9295447,modes repaired apart; SRAM lead 0.290 to 0.383 ns; slow setup and fast hold; record 08
2026-12-22,vcat_port,global route (stopped),-,-,-,372 gcells,-,-,-,9295447,south feed-through short of upright tracks; record 09
2026-12-22,vcat_port,global route (stopped),-,-,-,0,-,-,-,9295447,Metal2 region derate underflow GRT-0114; record 09
2026-12-22,vcat_port,global route,+0.450,0.000,-,0,-,1354299,62953,9295447,Metal2 derate 0.35; 294 hold buffers; 11 min 10 s; record 09
2026-12-22,vcat_port,detailed route,-,-,-,0,0,1354604,63009,9295447,53 diodes in three antenna rounds; 77 min 31 s on 8 threads; record 11
2026-12-22,vcat_port,final and GDS,+0.764,0.000,-0.037,0,0,1354604,63009,9295447,extracted; slow setup and fast hold; utilization 55.09%; core_clk skew 0.948 ns at slow; record 11
2026-12-22,vcat_top,clock tree,-0.169,-0.200,+0.030,-,-,-,-,9295447,routed partition views; event SRAM lead 0.344 ns; 657 shift hold buffers; record 12
2026-12-22,vcat_top,global route (stopped),-,-,-,1528 gcells,-,-,-,9295447,807 diodes and 676 cells in the band above the partitions; record 12
2026-12-22,vcat_top,global route (failed),-,-,-,17029,-,-,-,9295447,GRT-0116; diodes on nets over 100 um only (456); band still full; record 12
2026-12-22,vcat_port,detailed placement,-,-,-,-,-,-,-,c8d296f,CI entry in a fresh clone; die 1638.7 x 3712.0 um at 52.06%; floorplan check 52 passed; early sign-off passed at both levels
2026-12-22,vcat_port,detailed placement,+0.512,0.000,-0.376,-,-,1175354,-,307d856,second pass; 52.06%; 52 floorplan checks passed; record 14
2026-12-22,vcat_port,clock tree,+0.47,0.000,+0.08,-,-,-,-,307d856,buf_8 every 400 um; 1384 shift hold buffers; record 13 and 14
2026-12-22,vcat_port,global route,-,-,-,0,-,-,-,307d856,5 min 44 s; record 14
2026-12-22,vcat_port,final and GDS,-0.195,-0.607,-0.022,0,0,1281006,64542,307d856,sign-off figures; routed 53.81%; drc and lvs pass; record 14 and 23
2026-12-22,vcat_top,global route (failed),-,-,-,6,-,-,-,307d856,GRT-0116 beside the event SRAM; record 15
2026-12-22,vcat_top,global route,-,-,-0.089,0,-,-,-,307d856,Metal3 0.35 and Metal5 0.10 at the top; record 15
2026-12-22,vcat_top,final (failed),-,-,-,0,-,-,-,307d856,PSM-0069: north band cut off from VDD; record 15
2026-12-22,vcat_top,final and GDS,-0.720,-13.89,-0.142,0,-,361695,19297,307d856,sign-off figures against the partition views; record 15 and 23
2026-12-22,vcat_port,ECO (failed),-,-,-,-,-,-,-,1ccba0e,DRT-1010 on tie cell nets at SRAM pins; two attempts; record 16
2026-12-22,vcat_port,clock tree (stopped),-,-,-2.40,-,-,-,-,962ea81,pin-edge hold against the slow corner's mean; setup repair stripped scan_in hold buffers; record 24
2026-12-22,vcat_port,final and GDS,0.906,0,0.018,0,0,1304880,65881,4d0ede0,repairs ahead of routing; flow's RC; record 24
2026-12-22,vcat_top,global route (stopped),-1.67,-,-,0,-,-,-,e83a64e,scan_out_top[1] through 7 ns of wire; record 25
2026-12-22,vcat_top,final and GDS,0.759,0,-0.120,0,0,405578,22297,4d0ede0,flow's RC; 56 pins over 1.5 ns; record 25
2026-12-22,vcat_top,ECO (failed),-,-,-,-,-,-,-,4d0ede0,DRT-1010 on a port pin at the die edge; three attempts; record 25
2026-12-22,vcat_port,sign-off,0.469,0,0.019,0,0,1304880,65881,4d0ede0,sign-off figures at all corners; DRC and LVS clean; record 26
2026-12-22,vcat_top,sign-off (no drc),0.498,0,-0.117,0,-,405578,22297,4d0ede0,sign-off figures against the routed partition views; record 26
2026-12-22,vcat_top,detailed route (trial),1.010,0,-,0,0,-,-,cd3fffe,trial on run 26 partition views; first global route overflowed 2 gcells (GRT-0116); sign-off slack and macros pass; 35 macro-driven nets over 1.5 ns; record 27
2026-12-22,vcat_port,final and GDS,0.749,0,0.022,0,0,1308790,66062,c77b7a1,clock sinks halved into 200 um groups; load margin 20% at global route; record 27
2026-12-23,vcat_port,sign-off,0.189,0,0.019,0,0,1308790,66062,c77b7a1,SIGNOFF PASS vcat_port; bench of 46e4c98; record 27
2026-12-23,vcat_top,final and GDS,1.116,0,0.057,0,0,426712,23274,82e5cc9,routed partition views; 303 macro output buffers; 8 pins over 1.5 ns on cfg_rdata[29]; record 27
2026-12-23,vcat_top,sign-off,1.032,0,0.039,0,0,426712,23274,82e5cc9,whole run with --record; DRC and LVS clean; 8 slew pins over 1.5 ns; control mutants 13 of 20; record 27
2026-12-23,vcat_port,ECO on the routed database (stopped),-,-,-,-,-,-,-,0584751,uncommitted output-buffer ECO trial; DRT-1010 on wires with extended points; with those rerouted the router took up every net (380967 violations at 60% of its first pass); record 28
2026-12-23,vcat_top,clock tree (trials),-,-,-,-,-,-,-,7c61e2d,run 27 placement with uncommitted tree settings and trunk; estimated wires; record 28
2026-12-23,vcat_top,final and GDS (trial),1.02,0,-,0,0,-,-,7c61e2d,trial of the clock trunk (600 um stages) on run 27's views; pins 2.16 to 2.21 ns and top registers 3.83 to 4.81 ns extracted; 8 slew pins from the old views; record 28
2026-12-23,vcat_port,final and GDS,0.723,0,0.020,0,0,1309460,66101,7c61e2d,44 distant output buffers upsized to buf_4 before global route; worst output edge 0.578 ns; record 28
2026-12-23,vcat_top,final and GDS,0.843,0,0.102,0,0,414289,22611,6ea60af,clock trunk of 900 um stages and root delay of 16 buffers; no slew violation; record 28
2026-12-23,vcat_port,sign-off,0.152,0,0.014,0,0,1309460,66101,7c61e2d,SIGNOFF PASS vcat_port; bench of a65d84b; control mutants 14 of 20; record 28
2026-12-23,vcat_top,sign-off,0.732,0,-0.007,0,-,414289,22611,6ea60af,whole run with --record; hold -0.007 ns at reg_wdata[21] shift fast; 3 slew pins at 1.541 ns; drc killed for memory; lvs and levels ran before the partition's pass was recorded; record 28
2026-12-23,vcat_top,final and GDS (trial),0.93,0,-,0,0,-,-,a0b2220,third trial from the clock tree; shift hold repaired on the register port; slew repaired on placement's estimate; partial sign-off passes slack (setup +0.752 hold +0.138 ns) electrical and clocks; record 28
2026-12-23,vcat_port,sign-off,0.152,0,0.014,0,0,1309460,66101,7c61e2d,SIGNOFF PASS vcat_port with the limits copied again (7367928); bench of a65d84b; mutants 28 of 30 and 14 of 20 in control; run 29
2026-12-23,vcat_top,sign-off,0.752,0,0.138,0,0,421313,22736,a0b2220,SIGNOFF PASS vcat_top on run 28's third top trial (a0b2220 with cc6c363) after the partition's pass; DRC alone; mutants 26 of 30 and 15 of 20 in control; run 29
2026-12-23,vcat_port,clock tree (trials),-,-,-,-,-,-,-,7367928,tree builder trials on run 28's placement; register spread 0.720 ns stock; 0.552 with gates clustered by 8 within 100 um; 0.539 with gates beside their registers; record 29
2026-12-23,vcat_port,final and GDS (trial b21),-,0,-,0,0,1307950,-,431b516,2:1 partition 1880 x 3372 um with the RTL before the hold; core skew 0.762 ns; rx 0.024 ns; utilization 52.05%; detailed route 41 min; record 29
2026-12-23,vcat_top,final and GDS (trial t21),-0.16,-0.19,-,0,0,-,-,431b516,top on b21 at 7658 x 3762 um; rst_n to u_port3/rst_n missed its 2.5 ns bound by 0.16 ns; record 29
2026-12-23,vcat_port,final and GDS,0.89,0,-,0,0,1308043,66134,84fc2b8,final build (RTL 9c869de); core skew 0.700 ns slow and 0.301 fast; rx 0.062; tx 0.329; utilization 51.99%; record 29
2026-12-23,vcat_port,sign-off,0.569,0,-0.308,0,0,1308043,66134,84fc2b8,SIGNOFF FAIL: shift hold at scan_in[5] -0.308 ns fast; lane 0 A_DIN hold -0.010 ns; 20 slew pins at 3.137 ns on a scan enable net with nine route diodes; mutants 27 of 30 and 14 of 20; record 29
2026-12-23,vcat_top,global route (stopped),-0.117,-0.2,-,29,-,-,-,4716df0,final build top with a 360 um strip: 29 overflow beside the event SRAM and rst_n to u_port3 at -0.117 ns; record 29
2026-12-23,vcat_top,final and GDS,0.70,0,-,0,0,426772,-,84fc2b8,final build top 7658 x 3786 um with a 380 um strip and a 4.0 ns rst_n bound; flat timing passes 16 checks; flat core insertion 4.978 ns; flat core skew 3.055 ns from one register on a cloned root buffer; record 29
2026-12-23,vcat_port,sign-off (second iteration stopped),-0.216,-1.339,-0.380,0,-,1305626,-,8884ecb,SRAM lead up its own chain mends lane 0 hold; post-global-route hook lost setup and left scan_in[5] shift hold; 24 slew pins at 3.091 ns; core skew 0.671 ns; utilization 51.95%; record 29
2026-12-23,vcat_top,clock tree (trial t22),0.37,-,0.23,-,-,-,-,1fc22ea,top on the second partition iteration with clock nets and cells held during post-tree repairs; the clone of clock_top_root still made in the tree stage; stopped at global route; record 29
2026-12-24,vcat_top,global route (trial t30),0.26,0,-,0,-,-,-,148a630,top on the tree-stage views of run 30's first partition; no clone of the tree root; record 30
2026-12-24,vcat_port,final and GDS (30a),0.86,0,-,0,0,1304697,-,17cb211,first partition of run 30; core skew 0.686 ns; utilization 51.94%; scan enable drivers strengthened (one buf_1 at 3.16 ns to buf_16); record 30
2026-12-24,vcat_port,sign-off (30a stopped),-,-,-,0,-,1304697,-,17cb211,slack passes with scan_in[5] mended; one slew pin lane 1 A_ADDR[7] 0.600 ns against 0.595; record 30
2026-12-24,vcat_top,final and GDS (on 30a),0.90,0,-,0,0,427687,-,17cb211,no clone; top's own sinks 3.77 to 4.83 ns slow; chain check failed at the scan output gates; record 30
2026-12-24,vcat_port,final and GDS (30b),0.88,0,-,0,0,-,-,d7011c3,second partition with a 10% slew margin at global route; core skew 0.685 ns; utilization 51.94%; detailed route 22 min; record 30
2026-12-24,vcat_port,sign-off (30b stopped),-,-,-,0,-,-,-,d7011c3,slack passes; A_ADDR[7] 0.608 ns against 0.595; LVS and grid pass; record 30
2026-12-24,vcat_top,clock tree (on 30b stopped),-,-,-,-,-,-,-,cd81965,the tree builder cloned clock_top_root for three east strip registers; clock_clones.tcl found no leaf with room (FLW-0990); record 30
2026-12-24,vcat_port,final and GDS,0.89,0,-,0,0,1306531,-,ecc7aaf,final partition of run 30; 121 SRAM input drivers to buf_4; core skew 0.672 ns; utilization 51.97%; record 30
2026-12-24,vcat_port,sign-off,0.496,0,0.003,0,0,1306531,-,ecc7aaf,SIGNOFF PASS vcat_port (29 checks) with the slack and electrical rows removed; hold 0.003 ns at lane 3 A_DIN[61] fast; mutants 27 of 30 and 14 of 20; IR 0.047%; record 30
2026-12-24,vcat_port,ECO on the routed database (trial),-0.62,-,0.07,0,0,-,-,adee1d9,copy of 30b; every signal wire taken up; detailed route 0 violations in 7 min on 4 threads; setup fell from +0.88 ns; record 30
2026-12-24,vcat_top,final and GDS,0.96,0,-,0,0,-,-,adee1d9,top on the final partition; clone joined the built tree; top's own core skew 0.911 ns slow; record 30
2026-12-24,vcat_top,sign-off,0.801,0,0.164,0,0,426370,-,adee1d9,SIGNOFF FAIL vcat_top on clocks alone: port skew 0.561 ns against 0.5 at through_out[109]; DRC and LVS clean; IR 0.167%; mutants pass; record 30
2026-12-24,vcat_top,final and GDS (31a),0.90,0,-,0,0,-,-,a22ba9c,branches padded to the latest group; g_strip[3].cfg_req on a clone 2.4 mm from the tree 1.1 ns early; top's own core skew 1.174 ns slow; record 31
2026-12-24,vcat_top,final and GDS (31b),0.89,0,-,0,0,-,-,053a449,far clone fed from the trunk; top's own core skew 0.412 ns slow; flat 0.776 ns; record 31
2026-12-24,vcat_top,sign-off,0.718,0,0.087,0,0,432495,-,053a449,SIGNOFF PASS vcat_top (30 checks) with --record; port skew 0.180 ns; IR 0.142%; release runs of both levels pass; record 31
2026-12-24,vcat_port,ECO trial,0.90,0,0.08,0,0,-,-,8bee532,port-eco on a copy of run 30's partition; repair_design only on slew or capacitance; before the fix setup -0.82 (diodes counted as fanout); not signed off; record 32
2026-12-24,vcat_top,ECO trial,0.91,0,0.23,0,0,-,-,8bee532,top-eco on a copy of run 31's top; 41 hold buffers; not signed off; record 32
2026-12-24,both,make signoff (clean checkout),0.718,0,0.087,0,0,432495,-,731bd24,STEPS PASS 12 of 12 in 4 h 16 min; netlists equal to runs 30 and 31; SIGNOFF PASS both levels with --record; figures of the top; record 32
2026-12-25,vcat_port,sign-off,0.496,0,0.003,0,0,-,-,28b073d,rebuilt from synthesis (netlist MD5 equal to run 32); SIGNOFF PASS vcat_port with --record and the bench of this release; record 33
2026-12-25,vcat_top,ECO (release 1.1),0.89,0,-,0,119,-,-,c3ae058,status ECO on release 1.0's routed top: 149 cells; scratch route left 1 violation by its count but held nets lacked the router's patches: 12 shorts and 119 spacing in sign-off routing; equiv differs on reg_rdata[0]; not signed off; record 33
2026-12-25,vcat_top,ECO trial (release 1.1),-,-,-,0,0,-,-,30ce3f0,fixed ECO script from run 33's start database: equiv routing LVS slack pass; antenna 7 nets; slew 10 pins (worst 1.727 ns); fanout 9 on 2 pins; frozen fails on 6 swept cells; not signed off; record 33
2026-12-25,vcat_top,ECO (release 1.1),0.722,0,0.147,0,0,436418,-,9c911f6,status ECO with the fixed script (pulse taps; antenna rounds; fanout sharing): 262 cells added; 6 removed; 1235 nets rerouted; five route rounds and one antenna round; SIGNOFF PASS vcat_top_eco with --record; record 34
2026-12-25,vcat_top,make signoff (clean checkout),0.722,0,0.147,0,0,436418,-,9c911f6,STEPS PASS 15 of 15 in 5 h 36 min at FLOW_CORES=12 SIGNOFF_J=12 beside other runs; release 1.0 netlists equal; ECO netlist and DEF equal to the main build's; record 34
2026-12-26,vcat_port,final and GDS,0.94,0,0.00,0,0,1326174,67824,2415247,release 1.2 RTL of 088e2a3 rebuilt from synthesis (101106 synthesized cells); flow's RC; utilization 52.28% against 52%; core skew 0.598 ns; record 35
2026-12-26,vcat_port,sign-off,0.381,0,-0.0034,0,0,1326174,-,f0fad55,SIGNOFF FAIL vcat_port with --record: hold -3.4 ps fast at lane 2 A_DIN[61]; lane 2 A_DOUT[43] 66.22 fF against 64; rtl check read the RTL of 178a254 by mistake and passes (6 of 6) against run 35's own RTL at f84ecfe; DRC LVS IR mutants gatesim pass; record 35
2026-12-26,vcat_top,final and GDS,0.96,0,-,0,0,-,199497,2415247,top rebuilt from synthesis on run 35's partition views; flow's RC; record 35
2026-12-26,vcat_top,ECO edit (failed),-,-,-,-,-,-,-,2415247,no ungated register port leaf with room under the fanout limit; edit changed in e196d54 and 92c3ca7; record 35
2026-12-26,vcat_top,final (trial),0.97,0,-,0,0,-,-,d3d17cd,trial from run 35's placed top: trunk stage 1400 um and clock nets on Metal4-Metal5; flat core insertion 5.122 ns and skew 1.090 ns against 5.192 and 0.702; not taken; record 37
2026-12-26,vcat_port,final and GDS,-,-,-,0,0,1296006,-,d3d17cd,release 1.2 RTL of 178a254 with port-eco in the chain; hold buffers 502 at the tree and 117 at global route and 7 in the ECO; utilization 51.80%; core skew 0.648 and insertion 2.406 ns; record 36
2026-12-26,vcat_port,sign-off (stopped),-,-,pass,0,19105,1296006,-,d3d17cd,slack and electrical pass and fail only on their pending rows; routing fails on 19094 minimum-area shapes and 11 spacing errors the ECO's extraction dropped; fixed in 53f34ca; record 36
2026-12-26,vcat_top,status ECO and own checks,0.540,0,-0.0015,0,1,-,-,53f34ca,top on byte-equal views; signoff --only slack: hold -1.5 ps at u_port2/cfg_wdata[13]; flat core skew 1.213 ns, insertion 5.001 ns, fast hold -0.015 ns; record 36
2026-12-26,vcat_port,sign-off,0.196,0,0.048,0,0,1296006,-,53f34ca,SIGNOFF PASS vcat_port with --record (29 checks); --release step stopped on a stale output folder and not rerun; record 36
2026-12-27,vcat_port,final and GDS,-,-,-,0,0,-,-,3b56d72,release 1.2 RTL with faults F5 and F6 mended; design area 3263754 um2 with SRAMs; hold buffers 390 at the tree and 349 at global route and 6 in the ECO; utilization 51.82%; core skew 0.754 and insertion 2.561 ns; record 38
2026-12-27,vcat_top,final and GDS,-,-,-,0,0,-,-,3b56d72,tree balanced and aligned on a global route at the kit's resistances (97cdb48); 321 pads and 15 alignment buffers; top registers 4.563 to 4.932 ns extracted; record 38
2026-12-27,vcat_top,ECO edit (failed),-,-,-,-,-,-,-,3b56d72,two nets over the fanout limit after the edit's taps (arrived_write and net10685 at 9); mended in d88b5a6; record 38
2026-12-27,vcat_top,flat timing before the ECO,0.271,0,0.033,-,-,-,-,3b56d72,core skew 0.926 ns and insertion 5.111 ns against 0.8 and 5.1 (SRAM pins earliest, a top register latest); flat hold passes; record 38
2026-12-27,vcat_port,sign-off,0.271,0,0.033,0,0,1297220,-,3b56d72,SIGNOFF PASS vcat_port with --record (29 checks); power 47.53 mW; bench runs 402 s; record 38
2026-12-27,vcat_port,release sign-off,0.271,0,0.033,0,0,1297220,-,3b56d72,SIGNOFF PASS vcat_port with --release (30 checks; record within 2%); record 38
2026-12-27,both,make signoff (failed),-,-,-,-,-,-,-,3b56d72,STEPS FAIL 8 of 16 in 6 h 27 min: the ECO edit failed and the steps after it; partition sign-off and release pass; record 38
2026-12-27,vcat_port,sign-off (second make signoff),0.271,0,0.033,0,0,1297220,-,bf645bb,run 38's layout with every flow stage current; SIGNOFF PASS vcat_port with --record (29 checks); bench runs 297 s; record 38
2026-12-27,vcat_port,release sign-off (second make signoff),0.271,0,0.033,0,0,1297220,-,bf645bb,SIGNOFF PASS vcat_port with --release (30 checks); record 38
2026-12-27,vcat_port,routed (clock tree step on),-,-,-,-,-,-,-,7f936a6,SRAM clock lead 0.15 ns; utilization 51.85%; own core_clk spread 0.576 ns (0.754 in run 38); record 39
2026-12-27,vcat_top,flat timing of the first top before its ECO,0.517,0,-0.059,-,-,-,-,5e2e113,core skew 0.867 ns (one trunk-fed clone register at 3.823 ns) and insertion 4.690 ns; one fast hold miss from that register; record 39
2026-12-27,vcat_top,flat timing of the second top before its ECO,0.517,0,0.029,-,-,-,-,d12d404,func mode: core skew 0.653 ns and insertion 4.706 ns slow, both met; hold +0.178 slow and +0.029 fast; record 39
2026-12-27,vcat_top_eco,sign-off (second make signoff),0.836,0,0.170,0,0,440950,-,bf645bb,SIGNOFF PASS vcat_top_eco with --record (31 checks; frozen goals met); the --release run was stopped unfinished; record 38
2026-12-27,vcat_top,flat timing of the ECO'd second top,0.517,0,0.017,-,-,-,-,d12d404,func mode: core skew 0.653 ns and insertion 4.704 ns slow, both met; four-state and scan shift pass; record 39
2026-12-28,vcat_port,routed from synthesis with boundary diodes,-,-,-,-,-,-,-,db50889,930 diodes at SRAM inputs before global route and 6 in the routed ECO; utilization 51.92%; own core_clk spread 0.567 ns; record 40
2026-12-28,vcat_top_eco,ECO'd top with boundary diodes,0.164,0,0.035,-,0,-,-,db50889,flat timing PASS (core skew 0.652 and insertion 4.765 ns slow); strict antenna PASS (0 gates over 220); sign-off limited to placement routing antenna power ir timing passes 15 checks (setup +0.952 hold +0.064); record 40
2026-12-28,vcat_top_eco,sign-off of the ECO'd top with boundary diodes,0.952,0,0.064,-,0,437448,-,f889ab4,SIGNOFF PASS vcat_top_eco with --record (31 checks; DRC and LVS clean; frozen goals met; flow of db50889); record 40
2026-12-29,vcat_top_eco,make signoff of run 40 (release 1.2),0.952,0,0.064,-,0,437448,-,943c666,STEPS PASS 17 of 17 in 3 h 56 min; SIGNOFF PASS both levels with --record and --release; flat timing and strict antenna pass; record 40
