name,figure,value
trk,bench_replay_cycles,40920
trk,cell_area_um2,1.09098e+06
trk,core_area_um2,3.65418e+06
trk,die_area_um2,7.04088e+06
trk,excepted_endpoints,18646
trk,exceptions,9
trk,hold_slack_ns,0.034543
trk,max_delays_ns,57.5
trk,period_ns,7.5
trk,power_mw,75.7217
trk,setup_slack_ns,0.191362
trk,synth_cells,45518
trk,timed_endpoints,51290
trk,wire_length_um,4.30237e+06
trk_revb,bench_replay_cycles,40920
trk_revb,cell_area_um2,1.09977e+06
trk_revb,core_area_um2,3.65418e+06
trk_revb,die_area_um2,7.04088e+06
trk_revb,eco_cells_pct,0.955167
trk_revb,excepted_endpoints,18646
trk_revb,exceptions,9
trk_revb,hold_slack_ns,0.03114
trk_revb,max_delays_ns,57.5
trk_revb,period_ns,7.5
trk_revb,power_mw,75.7471
trk_revb,setup_slack_ns,0.374169
trk_revb,synth_cells,45518
trk_revb,timed_endpoints,51290
trk_revb,wire_length_um,4.29389e+06
trk_s,bench_replay_cycles,40920
trk_s,cell_area_um2,1.10615e+06
trk_s,core_area_um2,2.92065e+06
trk_s,die_area_um2,6.00264e+06
trk_s,excepted_endpoints,18646
trk_s,exceptions,9
trk_s,hold_slack_ns,0.04356
trk_s,max_delays_ns,57.5
trk_s,period_ns,7.5
trk_s,power_mw,76.1563
trk_s,setup_slack_ns,0.108257
trk_s,synth_cells,45518
trk_s,timed_endpoints,51290
trk_s,wire_length_um,4.2635e+06
