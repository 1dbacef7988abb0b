name,figure,value
txc_bank,bench_cycles,5570
txc_bank,bench_idle_end_ns,1165.92
txc_bank,bench_idle_start_ns,810.323
txc_bank,bench_sustained_lane_req_per_kcycle,2000
txc_bank,bench_sustained_rsp_per_kcycle,2000
txc_bank,cell_area_um2,2476.12
txc_bank,core_area_um2,10548.9
txc_bank,die_area_um2,10997.3
txc_bank,excepted_endpoints,0
txc_bank,exceptions,2
txc_bank,hold_slack_ns,0.010696
txc_bank,period_ns,0.889
txc_bank,power_mw,47.3422
txc_bank,setup_slack_ns,0.021144
txc_bank,synth_cells,13328
txc_bank,timed_endpoints,12862
txc_bank,wire_length_um,174808
txc_top,bench_cycles,5570
txc_top,bench_idle_end_ns,1165.92
txc_top,bench_idle_start_ns,810.323
txc_top,bench_sustained_lane_req_per_kcycle,2000
txc_top,bench_sustained_rsp_per_kcycle,2000
txc_top,cell_area_um2,5638.73
txc_top,core_area_um2,64199.6
txc_top,die_area_um2,65303.5
txc_top,excepted_endpoints,8
txc_top,exceptions,6
txc_top,hold_slack_ns,0.007601
txc_top,max_delays_ns,0.889
txc_top,period_ns,0.889
txc_top,power_mw,245.361
txc_top,setup_slack_ns,0.034775
txc_top,synth_cells,27946
txc_top,timed_endpoints,35658
txc_top,wire_length_um,471669
