name,figure,value
txc_bank,bench_cycles,5571
txc_bank,bench_idle_end_ns,1138.36
txc_bank,bench_idle_start_ns,782.764
txc_bank,bench_sustained_lane_req_per_kcycle,2000
txc_bank,bench_sustained_rsp_per_kcycle,2000
txc_bank,cell_area_um2,2482.83
txc_bank,core_area_um2,10873.1
txc_bank,die_area_um2,11328.2
txc_bank,excepted_endpoints,0
txc_bank,exceptions,2
txc_bank,hold_slack_ns,0.011099
txc_bank,period_ns,0.889
txc_bank,power_mw,47.2542
txc_bank,setup_slack_ns,0.030954
txc_bank,synth_cells,13328
txc_bank,timed_endpoints,12862
txc_bank,wire_length_um,163651
txc_bank_1200,bench_cycles,6402
txc_bank_1200,bench_idle_end_ns,1076.65
txc_bank_1200,bench_idle_start_ns,743.452
txc_bank_1200,bench_sustained_lane_req_per_kcycle,2000
txc_bank_1200,bench_sustained_rsp_per_kcycle,2000
txc_bank_1200,cell_area_um2,2522.51
txc_bank_1200,core_area_um2,10873.1
txc_bank_1200,die_area_um2,11328.2
txc_bank_1200,excepted_endpoints,0
txc_bank_1200,exceptions,2
txc_bank_1200,hold_slack_ns,0.007756
txc_bank_1200,period_ns,0.833
txc_bank_1200,power_mw,47.4898
txc_bank_1200,setup_slack_ns,0.023077
txc_bank_1200,synth_cells,13602
txc_bank_1200,timed_endpoints,12862
txc_bank_1200,wire_length_um,172288
txc_top,bench_cycles,5571
txc_top,bench_idle_end_ns,1138.36
txc_top,bench_idle_start_ns,782.764
txc_top,bench_sustained_lane_req_per_kcycle,2000
txc_top,bench_sustained_rsp_per_kcycle,2000
txc_top,cell_area_um2,5913.34
txc_top,core_area_um2,66010.8
txc_top,die_area_um2,67130.1
txc_top,excepted_endpoints,8
txc_top,exceptions,6
txc_top,hold_slack_ns,0.010641
txc_top,max_delays_ns,0.889
txc_top,period_ns,0.889
txc_top,power_mw,245.033
txc_top,setup_slack_ns,0.047437
txc_top,synth_cells,30883
txc_top,timed_endpoints,38700
txc_top,wire_length_um,473929
txc_top_1200,bench_bins_lane0_taken,180
txc_top_1200,bench_bins_lane1_taken,179
txc_top_1200,bench_bins_port_wait,108
txc_top_1200,bench_bins_to_last,1975
txc_top_1200,bench_cycles,6402
txc_top_1200,bench_idle_end_ns,1076.65
txc_top_1200,bench_idle_start_ns,743.452
txc_top_1200,bench_sustained_lane_req_per_kcycle,2000
txc_top_1200,bench_sustained_rsp_per_kcycle,2000
txc_top_1200,bench_tracker_lane0_taken,80
txc_top_1200,bench_tracker_lane1_taken,77
txc_top_1200,bench_tracker_port_wait,204
txc_top_1200,bench_tracker_to_last,1438
txc_top_1200,cell_area_um2,6187.65
txc_top_1200,core_area_um2,66010.8
txc_top_1200,die_area_um2,67130.1
txc_top_1200,excepted_endpoints,8
txc_top_1200,exceptions,6
txc_top_1200,hold_slack_ns,0.010946
txc_top_1200,max_delays_ns,0.833
txc_top_1200,period_ns,0.833
txc_top_1200,power_mw,245.366
txc_top_1200,setup_slack_ns,0.046215
txc_top_1200,synth_cells,32249
txc_top_1200,timed_endpoints,39434
txc_top_1200,wire_length_um,491462
txc_top_eco,bench_cycles,6166
txc_top_eco,bench_idle_end_ns,1149.03
txc_top_eco,bench_idle_start_ns,793.432
txc_top_eco,bench_sustained_lane_req_per_kcycle,2000
txc_top_eco,bench_sustained_rsp_per_kcycle,2000
txc_top_eco,cell_area_um2,6149.79
txc_top_eco,core_area_um2,66010.8
txc_top_eco,die_area_um2,67130.1
txc_top_eco,excepted_endpoints,8
txc_top_eco,exceptions,6
txc_top_eco,hold_slack_ns,0.010442
txc_top_eco,max_delays_ns,0.889
txc_top_eco,period_ns,0.889
txc_top_eco,power_mw,241.855
txc_top_eco,setup_slack_ns,0.059367
txc_top_eco,synth_cells,31838
txc_top_eco,timed_endpoints,39426
txc_top_eco,wire_length_um,490240
txc_top_r13,bench_cycles,6402
txc_top_r13,bench_idle_end_ns,1149.03
txc_top_r13,bench_idle_start_ns,793.432
txc_top_r13,bench_sustained_lane_req_per_kcycle,2000
txc_top_r13,bench_sustained_rsp_per_kcycle,2000
txc_top_r13,cell_area_um2,6149.79
txc_top_r13,core_area_um2,66010.8
txc_top_r13,die_area_um2,67130.1
txc_top_r13,excepted_endpoints,8
txc_top_r13,exceptions,6
txc_top_r13,hold_slack_ns,0.010442
txc_top_r13,max_delays_ns,0.889
txc_top_r13,period_ns,0.889
txc_top_r13,power_mw,240.598
txc_top_r13,setup_slack_ns,0.059367
txc_top_r13,synth_cells,31864
txc_top_r13,timed_endpoints,39426
txc_top_r13,wire_length_um,490360
