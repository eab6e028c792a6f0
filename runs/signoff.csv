name,figure,value
vcat_port,bench_line_bytes_per_cycle,4
vcat_port,cell_area_um2,1.30374e+06
vcat_port,core_area_um2,6.29839e+06
vcat_port,die_area_um2,6.34494e+06
vcat_port,excepted_endpoints,556
vcat_port,exceptions,18
vcat_port,hold_slack_ns,0.038887
vcat_port,max_delays_ns,7.5
vcat_port,period_ns,11.764
vcat_port,power_mw,47.6102
vcat_port,setup_slack_ns,0.164453
vcat_port,synth_cells,99424
vcat_port,timed_endpoints,60487
vcat_port,wire_length_um,5.24741e+06
vcat_top,bench_line_bytes_per_cycle,4
vcat_top,cell_area_um2,432495
vcat_top,core_area_um2,2.8813e+07
vcat_top,die_area_um2,2.89932e+07
vcat_top,excepted_endpoints,194
vcat_top,exceptions,10
vcat_top,hold_slack_ns,0.086607
vcat_top,max_delays_ns,9
vcat_top,period_ns,11.764
vcat_top,power_mw,210.327
vcat_top,setup_slack_ns,0.717955
vcat_top,synth_cells,14776
vcat_top,timed_endpoints,16540
vcat_top,wire_length_um,3.44875e+06
vcat_top_eco,bench_line_bytes_per_cycle,4
vcat_top_eco,cell_area_um2,437448
vcat_top_eco,core_area_um2,2.8813e+07
vcat_top_eco,die_area_um2,2.89932e+07
vcat_top_eco,excepted_endpoints,194
vcat_top_eco,exceptions,10
vcat_top_eco,hold_slack_ns,0.064187
vcat_top_eco,max_delays_ns,9
vcat_top_eco,period_ns,11.764
vcat_top_eco,power_mw,209.601
vcat_top_eco,setup_slack_ns,0.952203
vcat_top_eco,synth_cells,14944
vcat_top_eco,timed_endpoints,16543
vcat_top_eco,wire_length_um,3.51915e+06
