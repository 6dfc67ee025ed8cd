name,figure,value
lakeshore_mdp,bench_beats_per_kcycle,1000
lakeshore_mdp,bench_latency_max_cycles,17
lakeshore_mdp,bench_messages_per_kcycle,2000
lakeshore_mdp,bench_peak_beats_per_kcycle_min,1000
lakeshore_mdp,bench_window_end_ns,2386
lakeshore_mdp,bench_window_start_ns,786
lakeshore_mdp,cell_area_um2,5875.51
lakeshore_mdp,core_area_um2,152737
lakeshore_mdp,die_area_um2,154695
lakeshore_mdp,excepted_endpoints,216
lakeshore_mdp,exceptions,8
lakeshore_mdp,hold_slack_ns,-0.117389
lakeshore_mdp,max_delays_ns,0.8
lakeshore_mdp,period_ns,0.8
lakeshore_mdp,power_mw,157.939
lakeshore_mdp,setup_slack_ns,-0.126357
lakeshore_mdp,synth_cells,27426
lakeshore_mdp,timed_endpoints,29065
lakeshore_mdp,wire_length_um,1.18698e+06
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
mdp_lane,hold_slack_ns,0.003581
mdp_lane,period_ns,0.8
mdp_lane,power_mw,5.382
mdp_lane,setup_slack_ns,0.011179
mdp_lane,synth_cells,25527
mdp_lane,timed_endpoints,10872
mdp_lane,wire_length_um,249463
