name,figure,value
rxpt_tile,bench_ilo_code_latency_cycles,9
rxpt_tile,bench_lane_bits_per_cycle,16
rxpt_tile,bench_lane_code_latency_cycles,5
rxpt_tile,cell_area_um2,6307.7
rxpt_tile,core_area_um2,9014.41
rxpt_tile,die_area_um2,9440.61
rxpt_tile,excepted_endpoints,0
rxpt_tile,exceptions,1
rxpt_tile,hold_slack_ns,0.003767
rxpt_tile,period_ns,0.666
rxpt_tile,power_mw,34.8418
rxpt_tile,setup_slack_ns,0.036044
rxpt_tile,synth_cells,38143
rxpt_tile,timed_endpoints,36351
rxpt_tile,wire_length_um,250607
rxpt_top,bench_ilo_code_latency_cycles,9
rxpt_top,bench_lane_bits_per_cycle,16
rxpt_top,bench_lane_code_latency_cycles,5
rxpt_top,cell_area_um2,2665.06
rxpt_top,core_area_um2,104425
rxpt_top,die_area_um2,104425
rxpt_top,excepted_endpoints,2666
rxpt_top,exceptions,16
rxpt_top,hold_slack_ns,0.015731
rxpt_top,max_delays_ns,0.666
rxpt_top,period_ns,0.666
rxpt_top,power_mw,297.485
rxpt_top,setup_slack_ns,0.054321
rxpt_top,synth_cells,8207
rxpt_top,timed_endpoints,27698
rxpt_top,wire_length_um,240401
