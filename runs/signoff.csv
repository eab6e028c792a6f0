name,figure,value
vcat_port,bench_line_bytes_per_cycle,4
vcat_port,cell_area_um2,1.30879e+06
vcat_port,core_area_um2,6.03491e+06
vcat_port,die_area_um2,6.08286e+06
vcat_port,excepted_endpoints,556
vcat_port,exceptions,18
vcat_port,hold_slack_ns,0.019141
vcat_port,max_delays_ns,7.5
vcat_port,period_ns,11.764
vcat_port,power_mw,47.1084
vcat_port,setup_slack_ns,0.189075
vcat_port,synth_cells,99009
vcat_port,timed_endpoints,60314
vcat_port,wire_length_um,4.14264e+06
