name,figure,value
fdu-a0,bench_beat_latency_cycles,13
fdu-a0,bench_ids_per_cycle,12.58
fdu-a0,cell_area_um2,16523.4
fdu-a0,core_area_um2,86024.3
fdu-a0,die_area_um2,136205
fdu-a0,excepted_endpoints,16
fdu-a0,exceptions,5
fdu-a0,hold_slack_ns,0.00719
fdu-a0,max_delays_ns,0.45
fdu-a0,period_ns,0.909
fdu-a0,power_mw,1047.55
fdu-a0,setup_slack_ns,0.019586
fdu-a0,synth_cells,96712
fdu-a0,timed_endpoints,103211
fdu-a0,wire_length_um,1.26105e+06
fdu-b1,bench_beat_latency_cycles,13
fdu-b1,bench_ids_per_cycle,12.58
fdu-b1,cell_area_um2,16523.4
fdu-b1,core_area_um2,86024.3
fdu-b1,die_area_um2,136205
fdu-b1,excepted_endpoints,16
fdu-b1,exceptions,5
fdu-b1,hold_slack_ns,0.00719
fdu-b1,max_delays_ns,0.45
fdu-b1,period_ns,0.909
fdu-b1,power_mw,1047.52
fdu-b1,setup_slack_ns,0.019581
fdu-b1,synth_cells,95964
fdu-b1,timed_endpoints,103215
fdu-b1,wire_length_um,1.26181e+06
fdu_slice-a0,bench_beat_latency_cycles,13
fdu_slice-a0,bench_ids_per_cycle,12.58
fdu_slice-a0,cell_area_um2,2332.03
fdu_slice-a0,core_area_um2,10728.5
fdu_slice-a0,die_area_um2,10728.5
fdu_slice-a0,excepted_endpoints,0
fdu_slice-a0,exceptions,1
fdu_slice-a0,hold_slack_ns,0.007544
fdu_slice-a0,period_ns,0.909
fdu_slice-a0,power_mw,124.366
fdu_slice-a0,setup_slack_ns,0.04789
fdu_slice-a0,synth_cells,13627
fdu_slice-a0,timed_endpoints,22017
fdu_slice-a0,wire_length_um,124858
fdu_slice-b1,bench_beat_latency_cycles,13
fdu_slice-b1,bench_ids_per_cycle,12.58
fdu_slice-b1,cell_area_um2,2332.03
fdu_slice-b1,core_area_um2,10728.5
fdu_slice-b1,die_area_um2,10728.5
fdu_slice-b1,excepted_endpoints,0
fdu_slice-b1,exceptions,1
fdu_slice-b1,hold_slack_ns,0.007544
fdu_slice-b1,period_ns,0.909
fdu_slice-b1,power_mw,124.362
fdu_slice-b1,setup_slack_ns,0.048111
fdu_slice-b1,synth_cells,13445
fdu_slice-b1,timed_endpoints,22017
fdu_slice-b1,wire_length_um,125076
