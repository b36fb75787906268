name,figure,value
maesteg,bench_latency_crossings,10
maesteg,bench_seeds_per_crossing,2
maesteg,cell_area_um2,563070
maesteg,core_area_um2,3.86358e+06
maesteg,die_area_um2,6.9696e+06
maesteg,excepted_endpoints,1424
maesteg,exceptions,13
maesteg,hold_slack_ns,0.121534
maesteg,max_delays_ns,8.695
maesteg,period_ns,8.695
maesteg,power_mw,37.6517
maesteg,setup_slack_ns,0.474012
maesteg,synth_cells,25355
maesteg,timed_endpoints,52623
maesteg,wire_length_um,3.17703e+06
