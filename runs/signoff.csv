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
maesteg-eco,bench_latency_crossings,10
maesteg-eco,bench_seeds_per_crossing,2
maesteg-eco,cell_area_um2,572216
maesteg-eco,core_area_um2,3.86358e+06
maesteg-eco,die_area_um2,6.9696e+06
maesteg-eco,excepted_endpoints,1448
maesteg-eco,exceptions,12
maesteg-eco,hold_slack_ns,0.123482
maesteg-eco,max_delays_ns,8.695
maesteg-eco,period_ns,8.695
maesteg-eco,power_mw,47.916
maesteg-eco,setup_slack_ns,0.927797
maesteg-eco,synth_cells,25321
maesteg-eco,timed_endpoints,57243
maesteg-eco,wire_length_um,3.11306e+06
