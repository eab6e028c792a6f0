name,figure,value
vcat_port,bench_line_bytes_per_cycle,4
vcat_port,cell_area_um2,1.30488e+06
vcat_port,core_area_um2,6.03491e+06
vcat_port,die_area_um2,6.08286e+06
vcat_port,excepted_endpoints,556
vcat_port,exceptions,18
vcat_port,hold_slack_ns,0.018881
vcat_port,max_delays_ns,7.5
vcat_port,period_ns,11.764
vcat_port,power_mw,46.8377
vcat_port,setup_slack_ns,0.469389
vcat_port,synth_cells,99009
vcat_port,timed_endpoints,60314
vcat_port,wire_length_um,4.14534e+06
