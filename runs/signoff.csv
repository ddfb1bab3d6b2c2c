name,figure,value
rmr_slice,bench_first_replica_cycles,11
rmr_slice,bench_head_wait_cycles,12
rmr_slice,bench_replica_rate_permille,1000
rmr_slice,bench_workload_end_ns,31242
rmr_slice,bench_workload_start_ns,27730
rmr_slice,cell_area_um2,4621.48
rmr_slice,core_area_um2,17603.3
rmr_slice,die_area_um2,18195.8
rmr_slice,excepted_endpoints,0
rmr_slice,exceptions,2
rmr_slice,hold_slack_ns,0.008183
rmr_slice,period_ns,0.8889
rmr_slice,power_mw,40.8622
rmr_slice,setup_slack_ns,0.037439
rmr_slice,synth_cells,22293
rmr_slice,timed_endpoints,26680
rmr_slice,wire_length_um,275001
rmr_top,bench_first_replica_cycles,11
rmr_top,bench_head_wait_cycles,12
rmr_top,bench_replica_rate_permille,1000
rmr_top,bench_workload_end_ns,31242
rmr_top,bench_workload_start_ns,27730
rmr_top,cell_area_um2,1866.34
rmr_top,core_area_um2,95082.9
rmr_top,die_area_um2,96438.8
rmr_top,excepted_endpoints,624
rmr_top,exceptions,9
rmr_top,hold_slack_ns,0.000987
rmr_top,max_delays_ns,0.8889
rmr_top,period_ns,0.8889
rmr_top,power_mw,165.775
rmr_top,setup_slack_ns,0.031506
rmr_top,synth_cells,6937
rmr_top,timed_endpoints,13876
rmr_top,wire_length_um,249729
