name,figure,value
aare_amsdu,bench_cycles,256377
aare_amsdu,bench_rate_128byte_min_pct,96.9333
aare_amsdu,bench_rate_130byte_min_pct,88.7438
aare_amsdu,bench_rate_1subframe_min_pct,71.1
aare_amsdu,bench_rate_60byte_min_pct,89.9
aare_amsdu,bench_rate_96byte_min_pct,86.3667
aare_amsdu,bench_rate_all_min_pct,99.2296
aare_amsdu,bench_rate_alone_5beat_pct,100
aare_amsdu,bench_rate_alone_host_tx_short_pct,99.79
aare_amsdu,bench_rate_alone_min_pct,100
aare_amsdu,bench_rate_alone_sec_rx_5beat_pct,100
aare_amsdu,bench_rate_alone_sec_rx_short_pct,100
aare_amsdu,bench_rate_alone_sec_tx_1subframe_pct,68.1199
aare_amsdu,bench_rate_deep_station_pct,100
aare_amsdu,bench_rate_short_min_pct,49.26
aare_amsdu,bench_rate_two_station_pct,100
aare_amsdu,cell_area_um2,14862.6
aare_amsdu,core_area_um2,80312.9
aare_amsdu,die_area_um2,82785.2
aare_amsdu,excepted_endpoints,0
aare_amsdu,exceptions,2
aare_amsdu,hold_slack_ns,0.00194
aare_amsdu,period_ns,0.941
aare_amsdu,power_mw,174.423
aare_amsdu,setup_slack_ns,0.006173
aare_amsdu,synth_cells,81427
aare_amsdu,timed_endpoints,100414
aare_amsdu,wire_length_um,1.0282e+06
