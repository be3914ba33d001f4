name,figure,value
uddevalla,bench_idle_end_ns,692132
uddevalla,bench_idle_start_ns,292132
uddevalla,bench_jbod_read_end_ns,2.23542e+06
uddevalla,bench_jbod_read_first_done_ns,350402
uddevalla,bench_jbod_read_mbps,47.8
uddevalla,bench_jbod_read_start_ns,118222
uddevalla,bench_lane0_busy_share,0.846
uddevalla,bench_lane1_busy_share,0.84
uddevalla,bench_mirror_write_mbps,47
uddevalla,bench_rebuild_end_ns,2.57025e+06
uddevalla,bench_rebuild_floor_mbps,56.8
uddevalla,bench_rebuild_mbps,70.5
uddevalla,bench_rebuild_start_ns,129447
uddevalla,bench_workload_end_ns,2.57025e+06
uddevalla,bench_workload_start_ns,129447
uddevalla,cell_area_um2,1.32049e+06
uddevalla,core_area_um2,5.9905e+06
uddevalla,die_area_um2,9.92401e+06
uddevalla,excepted_endpoints,1682
uddevalla,exceptions,32
uddevalla,hold_slack_ns,0.056633
uddevalla,max_delays_ns,75
uddevalla,period_ns,40
uddevalla,power_mw,38.4075
uddevalla,setup_slack_ns,0.554729
uddevalla,synth_cells,49073
uddevalla,timed_endpoints,76508
uddevalla,wire_length_um,7.45474e+06
