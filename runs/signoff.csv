name,figure,value
uddevalla,bench_idle_end_ns,692132
uddevalla,bench_idle_start_ns,292132
uddevalla,bench_jbod_read_end_ns,1.25522e+06
uddevalla,bench_jbod_read_mbps,43.2
uddevalla,bench_jbod_read_start_ns,118222
uddevalla,bench_mirror_write_mbps,46.9
uddevalla,bench_workload_end_ns,2.57245e+06
uddevalla,bench_workload_start_ns,129447
uddevalla,cell_area_um2,1.02606e+06
uddevalla,core_area_um2,5.9905e+06
uddevalla,die_area_um2,9.92401e+06
uddevalla,excepted_endpoints,1600
uddevalla,exceptions,31
uddevalla,hold_slack_ns,0.077598
uddevalla,max_delays_ns,75
uddevalla,period_ns,40
uddevalla,power_mw,31.6277
uddevalla,setup_slack_ns,0.553972
uddevalla,synth_cells,39028
uddevalla,timed_endpoints,60938
uddevalla,wire_length_um,6.36965e+06
