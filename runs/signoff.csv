name,figure,value
dcmp_lane,bench_workload_bytes_per_cycle,3.1954
dcmp_lane,bench_workload_run_bytes_per_cycle,2.8444
dcmp_lane,cell_area_um2,5158.49
dcmp_lane,core_area_um2,14715.7
dcmp_lane,die_area_um2,18513.1
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,3
dcmp_lane,hold_slack_ns,0.004371
dcmp_lane,period_ns,1.06667
dcmp_lane,power_mw,51.1489
dcmp_lane,setup_slack_ns,0.0103
dcmp_lane,synth_cells,31839
dcmp_lane,timed_endpoints,25820
dcmp_lane,wire_length_um,262843
dcmp_top,bench_workload_bytes_per_cycle,3.1954
dcmp_top,bench_workload_run_bytes_per_cycle,2.8444
dcmp_top,cell_area_um2,8443.95
dcmp_top,core_area_um2,280477
dcmp_top,die_area_um2,282777
dcmp_top,excepted_endpoints,28
dcmp_top,exceptions,11
dcmp_top,hold_slack_ns,0.012275
dcmp_top,max_delays_ns,3.2
dcmp_top,period_ns,1.06667
dcmp_top,power_mw,312.716
dcmp_top,setup_slack_ns,0.017874
dcmp_top,synth_cells,44399
dcmp_top,timed_endpoints,42462
dcmp_top,wire_length_um,952361
