name,figure,value
maesteg,bench_latency_crossings,10
maesteg,bench_seeds_per_crossing,2
maesteg,cell_area_um2,577511
maesteg,core_area_um2,3.86358e+06
maesteg,die_area_um2,6.9696e+06
maesteg,excepted_endpoints,1504
maesteg,exceptions,12
maesteg,hold_slack_ns,0.098257
maesteg,max_delays_ns,8.695
maesteg,period_ns,8.695
maesteg,power_mw,62.0577
maesteg,setup_slack_ns,0.919655
maesteg,synth_cells,22713
maesteg,timed_endpoints,57439
maesteg,wire_length_um,3.18699e+06
maesteg_g130,bench_latency_crossings,10
maesteg_g130,bench_seeds_per_crossing,2
maesteg_g130,cell_area_um2,577511
maesteg_g130,core_area_um2,3.86358e+06
maesteg_g130,die_area_um2,6.9696e+06
maesteg_g130,excepted_endpoints,1504
maesteg_g130,exceptions,12
maesteg_g130,hold_slack_ns,0.098257
maesteg_g130,max_delays_ns,7.692
maesteg_g130,period_ns,7.692
maesteg_g130,power_mw,70.2188
maesteg_g130,setup_slack_ns,0.259226
maesteg_g130,synth_cells,22713
maesteg_g130,timed_endpoints,57439
maesteg_g130,wire_length_um,3.18699e+06
