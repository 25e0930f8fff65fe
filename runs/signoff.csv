name,figure,value
ppmd,bench_cycles,51549
ppmd,bench_llr_latency_cycles,10
ppmd,bench_symbol_rate_msps,7.188
ppmd,bench_weight_latency_cycles,132
ppmd,cell_area_um2,726440
ppmd,core_area_um2,3.19363e+06
ppmd,die_area_um2,3.24088e+06
ppmd,excepted_endpoints,39536
ppmd,exceptions,12
ppmd,hold_slack_ns,0.056197
ppmd,max_delays_ns,48.695
ppmd,period_ns,8.695
ppmd,power_mw,39.7577
ppmd,setup_slack_ns,0.518723
ppmd,synth_cells,23814
ppmd,timed_endpoints,62036
ppmd,wire_length_um,3.50837e+06
ppmd_125,bench_cycles,51549
ppmd_125,bench_llr_latency_cycles,10
ppmd_125,bench_symbol_rate_msps,7.8125
ppmd_125,bench_weight_latency_cycles,132
ppmd_125,cell_area_um2,726440
ppmd_125,core_area_um2,3.19363e+06
ppmd_125,die_area_um2,3.24088e+06
ppmd_125,excepted_endpoints,39536
ppmd_125,exceptions,12
ppmd_125,hold_slack_ns,0.056197
ppmd_125,max_delays_ns,48
ppmd_125,period_ns,8
ppmd_125,power_mw,43.2061
ppmd_125,setup_slack_ns,0.058278
ppmd_125,synth_cells,23814
ppmd_125,timed_endpoints,62036
ppmd_125,wire_length_um,3.50837e+06
