name,figure,value
mdp_lane,bench_beats_per_kcycle,1000
mdp_lane,bench_latency_max_cycles,17
mdp_lane,bench_messages_per_kcycle,2000
mdp_lane,bench_peak_beats_per_kcycle_min,1000
mdp_lane,bench_window_end_ns,2386
mdp_lane,bench_window_start_ns,786
mdp_lane,cell_area_um2,3246.7
mdp_lane,core_area_um2,6169.94
mdp_lane,die_area_um2,6528.6
mdp_lane,excepted_endpoints,0
mdp_lane,exceptions,3
mdp_lane,hold_slack_ns,0.003466
mdp_lane,period_ns,0.8
mdp_lane,power_mw,5.38157
mdp_lane,setup_slack_ns,0.006044
mdp_lane,synth_cells,25527
mdp_lane,timed_endpoints,10872
mdp_lane,wire_length_um,249205
