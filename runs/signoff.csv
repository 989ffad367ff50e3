name,figure,value
ulmac_bank-base,bench_gap_nr_words,0
ulmac_bank-base,bench_latency_lte_1,13
ulmac_bank-base,bench_latency_lte_16,12
ulmac_bank-base,bench_latency_lte_3,13
ulmac_bank-base,bench_latency_lte_64x16,13
ulmac_bank-base,bench_latency_lte_64x17,14
ulmac_bank-base,bench_latency_lte_64x32,23
ulmac_bank-base,bench_latency_lte_bytes,21
ulmac_bank-base,bench_latency_lte_channels_1,13
ulmac_bank-base,bench_latency_lte_channels_10,17
ulmac_bank-base,bench_latency_lte_channels_11,18
ulmac_bank-base,bench_latency_lte_channels_12,19
ulmac_bank-base,bench_latency_lte_channels_2,13
ulmac_bank-base,bench_latency_lte_channels_3,13
ulmac_bank-base,bench_latency_lte_channels_4,13
ulmac_bank-base,bench_latency_lte_channels_5,13
ulmac_bank-base,bench_latency_lte_channels_6,13
ulmac_bank-base,bench_latency_lte_channels_7,14
ulmac_bank-base,bench_latency_lte_channels_8,15
ulmac_bank-base,bench_latency_lte_channels_9,16
ulmac_bank-base,bench_latency_lte_eight,18
ulmac_bank-base,bench_latency_lte_short,13
ulmac_bank-base,bench_latency_nr_1,13
ulmac_bank-base,bench_latency_nr_16,13
ulmac_bank-base,bench_latency_nr_3,13
ulmac_bank-base,bench_latency_nr_bytes,18
ulmac_bank-base,bench_latency_nr_short,14
ulmac_bank-base,bench_words_per_kcycle,1766
ulmac_bank-base,cell_area_um2,3710.07
ulmac_bank-base,core_area_um2,15377.2
ulmac_bank-base,die_area_um2,15918.1
ulmac_bank-base,excepted_endpoints,1299
ulmac_bank-base,exceptions,3
ulmac_bank-base,hold_slack_ns,0.006979
ulmac_bank-base,period_ns,1.01725
ulmac_bank-base,power_mw,21.0733
ulmac_bank-base,setup_slack_ns,0.006084
ulmac_bank-base,synth_cells,25205
ulmac_bank-base,timed_endpoints,13450
ulmac_bank-base,wire_length_um,350451
ulmac_bank-narrow,bench_gap_nr_words,0
ulmac_bank-narrow,bench_latency_lte_1,13
ulmac_bank-narrow,bench_latency_lte_16,12
ulmac_bank-narrow,bench_latency_lte_3,13
ulmac_bank-narrow,bench_latency_lte_64x16,13
ulmac_bank-narrow,bench_latency_lte_64x17,14
ulmac_bank-narrow,bench_latency_lte_64x32,23
ulmac_bank-narrow,bench_latency_lte_bytes,21
ulmac_bank-narrow,bench_latency_lte_channels_1,13
ulmac_bank-narrow,bench_latency_lte_channels_10,17
ulmac_bank-narrow,bench_latency_lte_channels_11,18
ulmac_bank-narrow,bench_latency_lte_channels_12,19
ulmac_bank-narrow,bench_latency_lte_channels_2,13
ulmac_bank-narrow,bench_latency_lte_channels_3,13
ulmac_bank-narrow,bench_latency_lte_channels_4,13
ulmac_bank-narrow,bench_latency_lte_channels_5,13
ulmac_bank-narrow,bench_latency_lte_channels_6,13
ulmac_bank-narrow,bench_latency_lte_channels_7,14
ulmac_bank-narrow,bench_latency_lte_channels_8,15
ulmac_bank-narrow,bench_latency_lte_channels_9,16
ulmac_bank-narrow,bench_latency_lte_eight,18
ulmac_bank-narrow,bench_latency_lte_short,13
ulmac_bank-narrow,bench_latency_nr_1,13
ulmac_bank-narrow,bench_latency_nr_16,13
ulmac_bank-narrow,bench_latency_nr_3,13
ulmac_bank-narrow,bench_latency_nr_bytes,18
ulmac_bank-narrow,bench_latency_nr_short,14
ulmac_bank-narrow,bench_words_per_kcycle,1766
ulmac_bank-narrow,cell_area_um2,3668.74
ulmac_bank-narrow,core_area_um2,13979.3
ulmac_bank-narrow,die_area_um2,14496.8
ulmac_bank-narrow,excepted_endpoints,1299
ulmac_bank-narrow,exceptions,3
ulmac_bank-narrow,hold_slack_ns,0.008698
ulmac_bank-narrow,period_ns,1.01725
ulmac_bank-narrow,power_mw,21.0438
ulmac_bank-narrow,setup_slack_ns,0.005428
ulmac_bank-narrow,synth_cells,25205
ulmac_bank-narrow,timed_endpoints,13450
ulmac_bank-narrow,wire_length_um,354877
