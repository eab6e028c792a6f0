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
