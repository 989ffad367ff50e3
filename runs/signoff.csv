name,figure,value
ulmac_bank-base,bench_words_per_kcycle,1934
ulmac_bank-base,cell_area_um2,3810.41
ulmac_bank-base,core_area_um2,15377.2
ulmac_bank-base,die_area_um2,15918.1
ulmac_bank-base,excepted_endpoints,1299
ulmac_bank-base,exceptions,3
ulmac_bank-base,hold_slack_ns,0.006168
ulmac_bank-base,period_ns,1.01725
ulmac_bank-base,power_mw,21.4795
ulmac_bank-base,setup_slack_ns,-0.166266
ulmac_bank-base,synth_cells,25205
ulmac_bank-base,timed_endpoints,13450
ulmac_bank-base,wire_length_um,392581
ulmac_bank-narrow,bench_words_per_kcycle,1932
ulmac_bank-narrow,cell_area_um2,3844.48
ulmac_bank-narrow,core_area_um2,13979.3
ulmac_bank-narrow,die_area_um2,14496.8
ulmac_bank-narrow,excepted_endpoints,1299
ulmac_bank-narrow,exceptions,3
ulmac_bank-narrow,hold_slack_ns,0.003082
ulmac_bank-narrow,period_ns,1.01725
ulmac_bank-narrow,power_mw,21.6192
ulmac_bank-narrow,setup_slack_ns,-0.147474
ulmac_bank-narrow,synth_cells,25205
ulmac_bank-narrow,timed_endpoints,13450
ulmac_bank-narrow,wire_length_um,404358
