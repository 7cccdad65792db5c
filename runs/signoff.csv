name,figure,value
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
