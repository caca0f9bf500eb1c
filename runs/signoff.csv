name,figure,value
brezice_cluster,bench_lane_words_per_kcycle,984
brezice_cluster,bench_ll_tx_words_per_kcycle,982
brezice_cluster,bench_rx_latency_cycles,5
brezice_cluster,bench_window_end_ns,11079
brezice_cluster,bench_window_start_ns,7959
brezice_cluster,cell_area_um2,3916.29
brezice_cluster,core_area_um2,109267
brezice_cluster,die_area_um2,112123
brezice_cluster,excepted_endpoints,5986
brezice_cluster,exceptions,25
brezice_cluster,hold_slack_ns,0.006581
brezice_cluster,max_delays_ns,6.1
brezice_cluster,multicycles,7
brezice_cluster,period_ns,1
brezice_cluster,power_mw,162.721
brezice_cluster,setup_slack_ns,0.054353
brezice_cluster,synth_cells,11338
brezice_cluster,timed_endpoints,58065
brezice_cluster,wire_length_um,370880
brezice_tile,bench_cycles,26841
brezice_tile,bench_lane_words_per_kcycle,984
brezice_tile,bench_ll_tx_words_per_kcycle,981
brezice_tile,bench_rx_latency_cycles,5
brezice_tile,cell_area_um2,5556.32
brezice_tile,core_area_um2,9931.46
brezice_tile,die_area_um2,10393.9
brezice_tile,excepted_endpoints,4559
brezice_tile,exceptions,6
brezice_tile,hold_slack_ns,0.000883
brezice_tile,multicycles,2
brezice_tile,period_ns,1
brezice_tile,power_mw,19.197
brezice_tile,setup_slack_ns,0.006388
brezice_tile,synth_cells,32175
brezice_tile,timed_endpoints,44367
brezice_tile,wire_length_um,254030
