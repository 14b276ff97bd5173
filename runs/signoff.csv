name,figure,value
mirepoix_txs,bench_append_rate_pct,99.3
mirepoix_txs,bench_c2h_stream_rate_pct,100
mirepoix_txs,bench_cold_service_cycles,86
mirepoix_txs,bench_cpl_latency_cycles,11
mirepoix_txs,bench_cpl_stream_rate_pct,100
mirepoix_txs,bench_cycles,9246
mirepoix_txs,bench_drr_weight_ratio,10.15
mirepoix_txs,bench_header_rate_pct,100
mirepoix_txs,bench_idle_end_ns,7569.83
mirepoix_txs,bench_idle_start_ns,5665.83
mirepoix_txs,bench_load_end_ns,5113.67
mirepoix_txs,bench_load_start_ns,1305.67
mirepoix_txs,cell_area_um2,14840.4
mirepoix_txs,core_area_um2,45351.4
mirepoix_txs,die_area_um2,47247.9
mirepoix_txs,excepted_endpoints,606
mirepoix_txs,exceptions,13
mirepoix_txs,hold_slack_ns,0.007164
mirepoix_txs,max_delays_ns,0.952
mirepoix_txs,period_ns,0.952
mirepoix_txs,power_mw,152.996
mirepoix_txs,setup_slack_ns,0.025815
mirepoix_txs,synth_cells,86554
mirepoix_txs,timed_endpoints,77283
mirepoix_txs,wire_length_um,1.22443e+06
