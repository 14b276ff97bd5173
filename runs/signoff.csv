name,figure,value
mirepoix_txs,bench_apb_wait_pclk,8
mirepoix_txs,bench_append_rate_pct,99.35
mirepoix_txs,bench_c2h_stream_rate_pct,100
mirepoix_txs,bench_cold_service_cycles,70
mirepoix_txs,bench_cpl_latency_cycles,12
mirepoix_txs,bench_cpl_stream_rate_pct,100
mirepoix_txs,bench_cycles,9246
mirepoix_txs,bench_drr_mixed_off_pct,0.8
mirepoix_txs,bench_drr_two_quanta_off_pct,0
mirepoix_txs,bench_drr_weight_ratio,10.11
mirepoix_txs,bench_header_rate_pct,100
mirepoix_txs,bench_idle_end_ns,7569.83
mirepoix_txs,bench_idle_start_ns,5665.83
mirepoix_txs,bench_load_end_ns,5113.67
mirepoix_txs,bench_load_start_ns,1305.67
mirepoix_txs,bench_refilled_wait_cycles,0
mirepoix_txs,bench_waiting_service_cycles,279
mirepoix_txs,cell_area_um2,14882.6
mirepoix_txs,core_area_um2,45351.4
mirepoix_txs,die_area_um2,47632.9
mirepoix_txs,excepted_endpoints,606
mirepoix_txs,exceptions,13
mirepoix_txs,hold_slack_ns,0.007808
mirepoix_txs,max_delays_ns,0.952
mirepoix_txs,period_ns,0.952
mirepoix_txs,power_mw,152.04
mirepoix_txs,setup_slack_ns,0.031497
mirepoix_txs,synth_cells,87762
mirepoix_txs,timed_endpoints,78777
mirepoix_txs,wire_length_um,1.16358e+06
mirepoix_txs_eco,bench_apb_wait_pclk,8
mirepoix_txs_eco,bench_append_rate_pct,99.35
mirepoix_txs_eco,bench_c2h_stream_rate_pct,100
mirepoix_txs_eco,bench_cold_service_cycles,70
mirepoix_txs_eco,bench_cpl_latency_cycles,12
mirepoix_txs_eco,bench_cpl_stream_rate_pct,100
mirepoix_txs_eco,bench_cycles,9246
mirepoix_txs_eco,bench_drr_mixed_off_pct,0.8
mirepoix_txs_eco,bench_drr_two_quanta_off_pct,0
mirepoix_txs_eco,bench_drr_weight_ratio,10.11
mirepoix_txs_eco,bench_header_rate_pct,100
mirepoix_txs_eco,bench_idle_end_ns,7569.83
mirepoix_txs_eco,bench_idle_start_ns,5665.83
mirepoix_txs_eco,bench_load_end_ns,5113.67
mirepoix_txs_eco,bench_load_start_ns,1305.67
mirepoix_txs_eco,bench_refilled_wait_cycles,0
mirepoix_txs_eco,bench_waiting_service_cycles,279
mirepoix_txs_eco,cell_area_um2,14882.6
mirepoix_txs_eco,core_area_um2,45351.4
mirepoix_txs_eco,die_area_um2,47632.9
mirepoix_txs_eco,excepted_endpoints,606
mirepoix_txs_eco,exceptions,13
mirepoix_txs_eco,hold_slack_ns,0.007851
mirepoix_txs_eco,max_delays_ns,0.952
mirepoix_txs_eco,period_ns,0.952
mirepoix_txs_eco,power_mw,152.968
mirepoix_txs_eco,setup_slack_ns,0.025968
mirepoix_txs_eco,synth_cells,87762
mirepoix_txs_eco,timed_endpoints,78777
mirepoix_txs_eco,wire_length_um,1.16358e+06
mirepoix_txs_eco_apb,bench_apb_wait_pclk,8
mirepoix_txs_eco_apb,bench_append_rate_pct,99.3
mirepoix_txs_eco_apb,bench_c2h_stream_rate_pct,100
mirepoix_txs_eco_apb,bench_cold_service_cycles,86
mirepoix_txs_eco_apb,bench_cpl_latency_cycles,11
mirepoix_txs_eco_apb,bench_cpl_stream_rate_pct,100
mirepoix_txs_eco_apb,bench_cycles,9246
mirepoix_txs_eco_apb,bench_drr_weight_ratio,10.15
mirepoix_txs_eco_apb,bench_header_rate_pct,100
mirepoix_txs_eco_apb,bench_idle_end_ns,7569.83
mirepoix_txs_eco_apb,bench_idle_start_ns,5665.83
mirepoix_txs_eco_apb,bench_load_end_ns,5113.67
mirepoix_txs_eco_apb,bench_load_start_ns,1305.67
mirepoix_txs_eco_apb,bench_refilled_wait_cycles,278
mirepoix_txs_eco_apb,cell_area_um2,14657
mirepoix_txs_eco_apb,core_area_um2,45351.4
mirepoix_txs_eco_apb,die_area_um2,47632.9
mirepoix_txs_eco_apb,excepted_endpoints,606
mirepoix_txs_eco_apb,exceptions,13
mirepoix_txs_eco_apb,hold_slack_ns,0.008521
mirepoix_txs_eco_apb,max_delays_ns,0.952
mirepoix_txs_eco_apb,period_ns,0.952
mirepoix_txs_eco_apb,power_mw,152.528
mirepoix_txs_eco_apb,setup_slack_ns,0.015214
mirepoix_txs_eco_apb,synth_cells,86862
mirepoix_txs_eco_apb,timed_endpoints,77288
mirepoix_txs_eco_apb,wire_length_um,1.1474e+06
