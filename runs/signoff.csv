name,figure,value
roia,bench_crop_cycles,98
roia,bench_power_from_ns,1771
roia,bench_power_to_ns,4907
roia,cell_area_um2,5001.07
roia,core_area_um2,16566.8
roia,die_area_um2,17523
roia,excepted_endpoints,716
roia,exceptions,14
roia,hold_slack_ns,0.009141
roia,max_delays_ns,1
roia,period_ns,1
roia,power_mw,45.7815
roia,setup_slack_ns,0.031913
roia,synth_cells,35327
roia,timed_endpoints,16702
roia,wire_length_um,210351
