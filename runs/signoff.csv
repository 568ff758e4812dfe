name,figure,value
dcmp_lane,bench_review_held_context_reads,28
dcmp_lane,bench_review_late_word_answers,23
dcmp_lane,bench_workload_bytes_per_cycle,4.6353
dcmp_lane,bench_workload_run_bytes_per_cycle,4.1771
dcmp_lane,cell_area_um2,5476.99
dcmp_lane,core_area_um2,15600.3
dcmp_lane,die_area_um2,19408.9
dcmp_lane,excepted_endpoints,4
dcmp_lane,exceptions,3
dcmp_lane,hold_slack_ns,0.002697
dcmp_lane,period_ns,1.06667
dcmp_lane,power_mw,52.4399
dcmp_lane,setup_slack_ns,0.017914
dcmp_lane,synth_cells,34313
dcmp_lane,timed_endpoints,26604
dcmp_lane,wire_length_um,277462
dcmp_top,bench_review_held_context_reads,28
dcmp_top,bench_review_late_word_answers,23
dcmp_top,bench_workload_bytes_per_cycle,4.6353
dcmp_top,bench_workload_run_bytes_per_cycle,4.1771
dcmp_top,cell_area_um2,8489.85
dcmp_top,core_area_um2,282222
dcmp_top,die_area_um2,284527
dcmp_top,excepted_endpoints,28
dcmp_top,exceptions,11
dcmp_top,hold_slack_ns,0.014581
dcmp_top,max_delays_ns,3.2
dcmp_top,period_ns,1.06667
dcmp_top,power_mw,319.076
dcmp_top,setup_slack_ns,0.033042
dcmp_top,synth_cells,45461
dcmp_top,timed_endpoints,43174
dcmp_top,wire_length_um,986313
