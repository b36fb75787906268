name,figure,value
maesteg,bench_latency_crossings,10
maesteg,bench_seeds_per_crossing,2
maesteg,cell_area_um2,570828
maesteg,core_area_um2,3.86358e+06
maesteg,die_area_um2,6.9696e+06
maesteg,excepted_endpoints,1500
maesteg,exceptions,12
maesteg,hold_slack_ns,0.085109
maesteg,max_delays_ns,8.695
maesteg,period_ns,8.695
maesteg,power_mw,61.5041
maesteg,setup_slack_ns,1.19022
maesteg,synth_cells,22612
maesteg,timed_endpoints,57472
maesteg,wire_length_um,3.0686e+06
maesteg_g130,bench_latency_crossings,10
maesteg_g130,bench_seeds_per_crossing,2
maesteg_g130,cell_area_um2,570828
maesteg_g130,core_area_um2,3.86358e+06
maesteg_g130,die_area_um2,6.9696e+06
maesteg_g130,excepted_endpoints,1500
maesteg_g130,exceptions,12
maesteg_g130,hold_slack_ns,0.085109
maesteg_g130,max_delays_ns,7.692
maesteg_g130,period_ns,7.692
maesteg_g130,power_mw,69.5888
maesteg_g130,setup_slack_ns,0.21722
maesteg_g130,synth_cells,22612
maesteg_g130,timed_endpoints,57472
maesteg_g130,wire_length_um,3.0686e+06
