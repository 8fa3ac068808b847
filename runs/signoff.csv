name,figure,value
smj_lane,bench_ingest_peak_per_cycle,4
smj_lane,bench_ingest_sustained_per_cycle,4
smj_lane,bench_pair_issue_cycles,6
smj_lane,bench_result_peak_per_cycle,4
smj_lane,bench_result_sustained_per_cycle,4
smj_lane,cell_area_um2,6403.2
smj_lane,core_area_um2,11656.7
smj_lane,die_area_um2,12151
smj_lane,excepted_endpoints,0
smj_lane,exceptions,2
smj_lane,hold_slack_ns,0.01323
smj_lane,period_ns,1.25
smj_lane,power_mw,37.2597
smj_lane,setup_slack_ns,0.070927
smj_lane,synth_cells,29099
smj_lane,timed_endpoints,43290
smj_lane,wire_length_um,171846
