name,figure,value
glaze_pfc,bench_fill_lines_per_kcycle,500
glaze_pfc,bench_forward_wait_cycles,20
glaze_pfc,bench_hit_latency_cycles,6
glaze_pfc,cell_area_um2,11069.7
glaze_pfc,core_area_um2,30240.9
glaze_pfc,die_area_um2,31805.3
glaze_pfc,excepted_endpoints,179
glaze_pfc,exceptions,15
glaze_pfc,hold_slack_ns,0.000257
glaze_pfc,max_delays_ns,1
glaze_pfc,period_ns,1
glaze_pfc,power_mw,64.729
glaze_pfc,setup_slack_ns,0.008734
glaze_pfc,synth_cells,62801
glaze_pfc,timed_endpoints,66687
glaze_pfc,wire_length_um,636839
