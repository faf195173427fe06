name,figure,value
menkent_tcr,bench_latency_spread_cycles,0
menkent_tcr,bench_loop_latency_cycles,24
menkent_tcr,bench_symbols_per_cycle,1.9961
menkent_tcr,cell_area_um2,14267.5
menkent_tcr,core_area_um2,28613.9
menkent_tcr,die_area_um2,29606.5
menkent_tcr,excepted_endpoints,176
menkent_tcr,exceptions,16
menkent_tcr,hold_slack_ns,0.00873
menkent_tcr,max_delays_ns,0.941176
menkent_tcr,period_ns,0.941176
menkent_tcr,power_mw,50.1077
menkent_tcr,setup_slack_ns,0.01129
menkent_tcr,synth_cells,105567
menkent_tcr,timed_endpoints,29948
menkent_tcr,wire_length_um,493086
