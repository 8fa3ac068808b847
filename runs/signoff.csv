name,figure,value
smj_lane,bench_ingest_peak_per_cycle,4
smj_lane,bench_ingest_sustained_per_cycle,4
smj_lane,bench_pair_issue_cycles,6
smj_lane,bench_result_peak_per_cycle,4
smj_lane,bench_result_sustained_per_cycle,4
smj_lane,cell_area_um2,6341.44
smj_lane,core_area_um2,11656.7
smj_lane,die_area_um2,12151
smj_lane,excepted_endpoints,0
smj_lane,exceptions,2
smj_lane,hold_slack_ns,0.012998
smj_lane,period_ns,1.25
smj_lane,power_mw,37.2371
smj_lane,setup_slack_ns,0.064315
smj_lane,synth_cells,28970
smj_lane,timed_endpoints,43292
smj_lane,wire_length_um,172536
smj_top,bench_ingest_peak_per_cycle,4
smj_top,bench_ingest_sustained_per_cycle,4
smj_top,bench_pair_issue_cycles,6
smj_top,bench_result_peak_per_cycle,4
smj_top,bench_result_sustained_per_cycle,4
smj_top,cell_area_um2,9157.1
smj_top,core_area_um2,78992.7
smj_top,die_area_um2,80220.8
smj_top,excepted_endpoints,1918
smj_top,exceptions,20
smj_top,hold_slack_ns,0.003713
smj_top,max_delays_ns,12.25
smj_top,period_ns,1.25
smj_top,power_mw,195.67
smj_top,setup_slack_ns,0.056203
smj_top,synth_cells,34127
smj_top,timed_endpoints,69239
smj_top,wire_length_um,755081
