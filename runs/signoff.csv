name,figure,value
aare_amsdu,bench_cycles,112316
aare_amsdu,bench_rate_128byte_min_pct,88.87
aare_amsdu,bench_rate_60byte_min_pct,85.13
aare_amsdu,bench_rate_96byte_min_pct,78.3
aare_amsdu,bench_rate_all_min_pct,98.78
aare_amsdu,bench_rate_alone_5beat_pct,100
aare_amsdu,bench_rate_alone_min_pct,99.83
aare_amsdu,bench_rate_alone_sec_rx_5beat_pct,83.51
aare_amsdu,bench_rate_deep_station_pct,100
aare_amsdu,bench_rate_short_min_pct,48.36
aare_amsdu,bench_rate_two_station_pct,99.66
aare_amsdu,cell_area_um2,13558.3
aare_amsdu,core_area_um2,80312.9
aare_amsdu,die_area_um2,82785.2
aare_amsdu,excepted_endpoints,0
aare_amsdu,exceptions,2
aare_amsdu,hold_slack_ns,-0.008733
aare_amsdu,period_ns,0.941
aare_amsdu,power_mw,170.01
aare_amsdu,setup_slack_ns,-0.043795
aare_amsdu,synth_cells,73181
aare_amsdu,timed_endpoints,75298
aare_amsdu,wire_length_um,972572
