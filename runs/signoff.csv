name,figure,value
smj_lane,bench_ingest_peak_per_cycle,4
smj_lane,bench_ingest_sustained_per_cycle,4
smj_lane,bench_old_stream_per_cycle,1.016
smj_lane,bench_pair_issue_cycles,6
smj_lane,bench_result_peak_per_cycle,4
smj_lane,bench_result_sustained_per_cycle,4
smj_lane,cell_area_um2,6401.89
smj_lane,core_area_um2,11656.7
smj_lane,die_area_um2,12151
smj_lane,excepted_endpoints,0
smj_lane,exceptions,2
smj_lane,hold_slack_ns,0.011861
smj_lane,period_ns,1.25
smj_lane,power_mw,23.9206
smj_lane,setup_slack_ns,0.027693
smj_lane,synth_cells,29317
smj_lane,timed_endpoints,43308
smj_lane,wire_length_um,180409
smj_top,bench_ingest_peak_per_cycle,4
smj_top,bench_ingest_sustained_per_cycle,4
smj_top,bench_old_stream_per_cycle,1.016
smj_top,bench_pair_issue_cycles,6
smj_top,bench_result_peak_per_cycle,4
smj_top,bench_result_sustained_per_cycle,4
smj_top,cell_area_um2,9399.94
smj_top,core_area_um2,78992.7
smj_top,die_area_um2,80220.8
smj_top,excepted_endpoints,1970
smj_top,exceptions,20
smj_top,hold_slack_ns,0.003151
smj_top,max_delays_ns,12.25
smj_top,period_ns,1.25
smj_top,power_mw,129.815
smj_top,setup_slack_ns,0.063672
smj_top,synth_cells,35094
smj_top,timed_endpoints,74136
smj_top,wire_length_um,775381
smj_top_eco,bench_ingest_peak_per_cycle,4
smj_top_eco,bench_ingest_sustained_per_cycle,4
smj_top_eco,bench_old_stream_per_cycle,1.016
smj_top_eco,bench_pair_issue_cycles,6
smj_top_eco,bench_result_peak_per_cycle,4
smj_top_eco,bench_result_sustained_per_cycle,4
smj_top_eco,cell_area_um2,9408.65
smj_top_eco,core_area_um2,78992.7
smj_top_eco,die_area_um2,80220.8
smj_top_eco,excepted_endpoints,1914
smj_top_eco,exceptions,20
smj_top_eco,hold_slack_ns,0.003057
smj_top_eco,max_delays_ns,12.25
smj_top_eco,period_ns,1.25
smj_top_eco,power_mw,130.377
smj_top_eco,setup_slack_ns,0.066692
smj_top_eco,synth_cells,35086
smj_top_eco,timed_endpoints,73353
smj_top_eco,wire_length_um,807380
