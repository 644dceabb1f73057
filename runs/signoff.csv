name,figure,value
rxpt_tile,bench_ilo_code_latency_cycles,9
rxpt_tile,bench_lane_bits_per_cycle,16
rxpt_tile,bench_lane_code_latency_cycles,5
rxpt_tile,bench_loop_negative_ilo_code_max,128
rxpt_tile,bench_loop_negative_ilo_code_min,28
rxpt_tile,bench_loop_negative_lock_cycles,1493
rxpt_tile,bench_loop_negative_settle_cycles,487
rxpt_tile,bench_loop_positive_ilo_code_max,229
rxpt_tile,bench_loop_positive_ilo_code_min,127
rxpt_tile,bench_loop_positive_lock_cycles,1493
rxpt_tile,bench_loop_positive_settle_cycles,489
rxpt_tile,bench_retrain_cycles,235
rxpt_tile,bench_retrain_end_ns,4910.75
rxpt_tile,bench_retrain_fe_data_toggle_pct,36.54
rxpt_tile,bench_retrain_fe_edge_toggle_pct,38.6
rxpt_tile,bench_retrain_start_ns,4754.16
rxpt_tile,cell_area_um2,8928
rxpt_tile,core_area_um2,12472.2
rxpt_tile,die_area_um2,12972.7
rxpt_tile,excepted_endpoints,0
rxpt_tile,exceptions,1
rxpt_tile,hold_slack_ns,0.014018
rxpt_tile,period_ns,0.666
rxpt_tile,power_mw,38.8663
rxpt_tile,setup_slack_ns,0.022313
rxpt_tile,synth_cells,57101
rxpt_tile,timed_endpoints,58453
rxpt_tile,wire_length_um,423967
rxpt_tile-eco,bench_ilo_code_latency_cycles,9
rxpt_tile-eco,bench_lane_bits_per_cycle,16
rxpt_tile-eco,bench_lane_code_latency_cycles,5
rxpt_tile-eco,bench_retrain_cycles,235
rxpt_tile-eco,bench_retrain_end_ns,4228.77
rxpt_tile-eco,bench_retrain_fe_data_toggle_pct,36.26
rxpt_tile-eco,bench_retrain_fe_edge_toggle_pct,38.91
rxpt_tile-eco,bench_retrain_start_ns,4071.66
rxpt_tile-eco,cell_area_um2,5515.34
rxpt_tile-eco,core_area_um2,7764.02
rxpt_tile-eco,die_area_um2,8159.9
rxpt_tile-eco,excepted_endpoints,0
rxpt_tile-eco,exceptions,1
rxpt_tile-eco,hold_slack_ns,0.013594
rxpt_tile-eco,period_ns,0.666
rxpt_tile-eco,power_mw,24.1184
rxpt_tile-eco,setup_slack_ns,0.032451
rxpt_tile-eco,synth_cells,35410
rxpt_tile-eco,timed_endpoints,36679
rxpt_tile-eco,wire_length_um,231279
rxpt_top,bench_ilo_code_latency_cycles,9
rxpt_top,bench_lane_bits_per_cycle,16
rxpt_top,bench_lane_code_latency_cycles,5
rxpt_top,bench_loop_negative_ilo_code_max,128
rxpt_top,bench_loop_negative_ilo_code_min,28
rxpt_top,bench_loop_negative_lock_cycles,1493
rxpt_top,bench_loop_negative_settle_cycles,487
rxpt_top,bench_loop_positive_ilo_code_max,229
rxpt_top,bench_loop_positive_ilo_code_min,127
rxpt_top,bench_loop_positive_lock_cycles,1493
rxpt_top,bench_loop_positive_settle_cycles,489
rxpt_top,bench_retrain_cycles,235
rxpt_top,bench_retrain_end_ns,4910.75
rxpt_top,bench_retrain_fe_data_toggle_pct,36.54
rxpt_top,bench_retrain_fe_edge_toggle_pct,38.6
rxpt_top,bench_retrain_start_ns,4754.16
rxpt_top,cell_area_um2,2757.31
rxpt_top,core_area_um2,138642
rxpt_top,die_area_um2,139297
rxpt_top,excepted_endpoints,3471
rxpt_top,exceptions,16
rxpt_top,hold_slack_ns,0.011555
rxpt_top,max_delays_ns,0.666
rxpt_top,period_ns,0.666
rxpt_top,power_mw,333.518
rxpt_top,setup_slack_ns,0.02981
rxpt_top,synth_cells,10790
rxpt_top,timed_endpoints,40221
rxpt_top,wire_length_um,313282
rxpt_top-eco,bench_ilo_code_latency_cycles,9
rxpt_top-eco,bench_lane_bits_per_cycle,16
rxpt_top-eco,bench_lane_code_latency_cycles,5
rxpt_top-eco,bench_retrain_cycles,235
rxpt_top-eco,bench_retrain_end_ns,4228.77
rxpt_top-eco,bench_retrain_fe_data_toggle_pct,36.26
rxpt_top-eco,bench_retrain_fe_edge_toggle_pct,38.91
rxpt_top-eco,bench_retrain_start_ns,4071.66
rxpt_top-eco,cell_area_um2,2658.05
rxpt_top-eco,core_area_um2,91735
rxpt_top-eco,die_area_um2,92276.2
rxpt_top-eco,excepted_endpoints,2680
rxpt_top-eco,exceptions,16
rxpt_top-eco,hold_slack_ns,0.017415
rxpt_top-eco,max_delays_ns,0.666
rxpt_top-eco,period_ns,0.666
rxpt_top-eco,power_mw,207.619
rxpt_top-eco,setup_slack_ns,0.045005
rxpt_top-eco,synth_cells,8041
rxpt_top-eco,timed_endpoints,27757
rxpt_top-eco,wire_length_um,230103
