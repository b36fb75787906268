name,figure,value
maesteg,bench_latency_crossings,10
maesteg,bench_seeds_per_crossing,2
maesteg,cell_area_um2,572216
maesteg,core_area_um2,3.86358e+06
maesteg,die_area_um2,6.9696e+06
maesteg,excepted_endpoints,1424
maesteg,exceptions,12
maesteg,hold_slack_ns,0.123482
maesteg,max_delays_ns,8.695
maesteg,period_ns,8.695
maesteg,power_mw,47.8968
maesteg,setup_slack_ns,1.00364
maesteg,synth_cells,25355
maesteg,timed_endpoints,57165
maesteg,wire_length_um,3.09869e+06
