name,figure,value
spf_bank,bench_accept_rate_pct,100
spf_bank,bench_drain_cycles,32
spf_bank,bench_trigger_latency,16
spf_bank,cell_area_um2,3081.92
spf_bank,core_area_um2,9916.35
spf_bank,die_area_um2,10378.4
spf_bank,excepted_endpoints,0
spf_bank,exceptions,4
spf_bank,hold_slack_ns,0.005559
spf_bank,period_ns,1
spf_bank,power_mw,20.3831
spf_bank,setup_slack_ns,0.025895
spf_bank,synth_cells,16666
spf_bank,timed_endpoints,25236
spf_bank,wire_length_um,117492
spf_bank_final,bench_accept_rate_pct,100
spf_bank_final,bench_conf_drop_pct,3.04
spf_bank_final,bench_drain_cycles,32
spf_bank_final,bench_trigger_latency,16
spf_bank_final,cell_area_um2,3379.91
spf_bank_final,core_area_um2,9916.35
spf_bank_final,die_area_um2,10378.4
spf_bank_final,excepted_endpoints,0
spf_bank_final,exceptions,4
spf_bank_final,hold_slack_ns,0.003727
spf_bank_final,period_ns,1
spf_bank_final,power_mw,20.7372
spf_bank_final,setup_slack_ns,0.014171
spf_bank_final,synth_cells,19143
spf_bank_final,timed_endpoints,26907
spf_bank_final,wire_length_um,131167
spf_replay,bench_accept_rate_pct,100
spf_replay,bench_drain_cycles,32
spf_replay,bench_trigger_latency,16
spf_replay,cell_area_um2,2334.37
spf_replay,core_area_um2,4508.98
spf_replay,die_area_um2,4803.73
spf_replay,excepted_endpoints,0
spf_replay,exceptions,4
spf_replay,hold_slack_ns,0.0068
spf_replay,period_ns,1
spf_replay,power_mw,16.616
spf_replay,setup_slack_ns,0.021346
spf_replay,synth_cells,12889
spf_replay,timed_endpoints,18435
spf_replay,wire_length_um,80365.4
spf_replay_final,bench_accept_rate_pct,100
spf_replay_final,bench_conf_drop_pct,3.04
spf_replay_final,bench_drain_cycles,32
spf_replay_final,bench_trigger_latency,16
spf_replay_final,cell_area_um2,2497.39
spf_replay_final,core_area_um2,4508.98
spf_replay_final,die_area_um2,4803.73
spf_replay_final,excepted_endpoints,0
spf_replay_final,exceptions,4
spf_replay_final,hold_slack_ns,0.006132
spf_replay_final,period_ns,1
spf_replay_final,power_mw,16.716
spf_replay_final,setup_slack_ns,0.023788
spf_replay_final,synth_cells,14111
spf_replay_final,timed_endpoints,18969
spf_replay_final,wire_length_um,90611.6
spf_top,bench_accept_rate_pct,100
spf_top,bench_drain_cycles,32
spf_top,bench_trigger_latency,16
spf_top,cell_area_um2,1364.63
spf_top,core_area_um2,100505
spf_top,die_area_um2,101879
spf_top,excepted_endpoints,564
spf_top,exceptions,8
spf_top,hold_slack_ns,0.007367
spf_top,max_delays_ns,1
spf_top,period_ns,1
spf_top,power_mw,117.809
spf_top,setup_slack_ns,0.010441
spf_top,synth_cells,5661
spf_top,timed_endpoints,9852
spf_top,wire_length_um,181633
spf_top_final,bench_accept_rate_pct,100
spf_top_final,bench_conf_drop_pct,3.04
spf_top_final,bench_drain_cycles,32
spf_top_final,bench_trigger_latency,16
spf_top_final,cell_area_um2,1504.45
spf_top_final,core_area_um2,100505
spf_top_final,die_area_um2,101879
spf_top_final,excepted_endpoints,564
spf_top_final,exceptions,8
spf_top_final,hold_slack_ns,0.005167
spf_top_final,max_delays_ns,1
spf_top_final,period_ns,1
spf_top_final,power_mw,119.549
spf_top_final,setup_slack_ns,0.028051
spf_top_final,synth_cells,6346
spf_top_final,timed_endpoints,11373
spf_top_final,wire_length_um,208023
