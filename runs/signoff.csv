name,figure,value
menkent_tcr,bench_acquisition_cycles,192
menkent_tcr,bench_latency_spread_cycles,0
menkent_tcr,bench_loop_latency_cycles,24
menkent_tcr,bench_settled_evm_db,-18.1
menkent_tcr,bench_symbols_per_cycle,1.9961
menkent_tcr,cell_area_um2,14792.9
menkent_tcr,core_area_um2,28613.9
menkent_tcr,die_area_um2,29606.5
menkent_tcr,excepted_endpoints,176
menkent_tcr,exceptions,16
menkent_tcr,hold_slack_ns,0.004019
menkent_tcr,max_delays_ns,0.941176
menkent_tcr,period_ns,0.941176
menkent_tcr,power_mw,50.8607
menkent_tcr,setup_slack_ns,0.06734
menkent_tcr,synth_cells,109402
menkent_tcr,timed_endpoints,31142
menkent_tcr,wire_length_um,518474
menkent_tcr_1125mhz,bench_acquisition_cycles,192
menkent_tcr_1125mhz,bench_latency_spread_cycles,0
menkent_tcr_1125mhz,bench_loop_latency_cycles,24
menkent_tcr_1125mhz,bench_settled_evm_db,-18.1
menkent_tcr_1125mhz,bench_symbols_per_cycle,1.9961
menkent_tcr_1125mhz,cell_area_um2,14792.9
menkent_tcr_1125mhz,core_area_um2,28613.9
menkent_tcr_1125mhz,die_area_um2,29606.5
menkent_tcr_1125mhz,excepted_endpoints,176
menkent_tcr_1125mhz,exceptions,16
menkent_tcr_1125mhz,hold_slack_ns,0.004019
menkent_tcr_1125mhz,max_delays_ns,1.83007
menkent_tcr_1125mhz,period_ns,0.888889
menkent_tcr_1125mhz,power_mw,53.0346
menkent_tcr_1125mhz,setup_slack_ns,0.015053
menkent_tcr_1125mhz,synth_cells,109402
menkent_tcr_1125mhz,timed_endpoints,31142
menkent_tcr_1125mhz,wire_length_um,518474
menkent_tcr_eco,bench_acquisition_cycles,1282
menkent_tcr_eco,bench_latency_spread_cycles,0
menkent_tcr_eco,bench_loop_latency_cycles,24
menkent_tcr_eco,bench_settled_evm_db,-18.2
menkent_tcr_eco,bench_symbols_per_cycle,1.9961
menkent_tcr_eco,cell_area_um2,14267.8
menkent_tcr_eco,core_area_um2,28613.9
menkent_tcr_eco,die_area_um2,29606.5
menkent_tcr_eco,excepted_endpoints,176
menkent_tcr_eco,exceptions,16
menkent_tcr_eco,hold_slack_ns,0.008717
menkent_tcr_eco,max_delays_ns,0.941176
menkent_tcr_eco,period_ns,0.941176
menkent_tcr_eco,power_mw,50.1079
menkent_tcr_eco,setup_slack_ns,0.011313
menkent_tcr_eco,synth_cells,105566
menkent_tcr_eco,timed_endpoints,29948
menkent_tcr_eco,wire_length_um,493104
