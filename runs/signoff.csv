name,figure,value
papayo_bwr,bench_accept_gbps,51.2
papayo_bwr,bench_cycles,11661
papayo_bwr,bench_empty_latency_cycles,7
papayo_bwr,bench_issue_gbps,51.2
papayo_bwr,bench_window_end_ns,13309.4
papayo_bwr,bench_window_start_ns,3309.4
papayo_bwr,cell_area_um2,15039.3
papayo_bwr,core_area_um2,30456.1
papayo_bwr,die_area_um2,32026.5
papayo_bwr,excepted_endpoints,336
papayo_bwr,exceptions,14
papayo_bwr,hold_slack_ns,0.003214
papayo_bwr,max_delays_ns,1.25
papayo_bwr,period_ns,1.25
papayo_bwr,power_mw,75.9433
papayo_bwr,setup_slack_ns,0.000167
papayo_bwr,synth_cells,101010
papayo_bwr,timed_endpoints,58491
papayo_bwr,wire_length_um,1.14356e+06
