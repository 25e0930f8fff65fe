name,figure,value
ppmd,bench_cycles,51549
ppmd,bench_llr_latency_cycles,10
ppmd,bench_symbol_rate_msps,7.188
ppmd,bench_weight_latency_cycles,132
ppmd,cell_area_um2,715988
ppmd,core_area_um2,2.70279e+06
ppmd,die_area_um2,2.74632e+06
ppmd,excepted_endpoints,39448
ppmd,exceptions,12
ppmd,hold_slack_ns,0.058321
ppmd,max_delays_ns,48.695
ppmd,period_ns,8.695
ppmd,power_mw,38.9672
ppmd,setup_slack_ns,0.78823
ppmd,synth_cells,23051
ppmd,timed_endpoints,61908
ppmd,wire_length_um,3.2021e+06
ppmd_125,bench_cycles,51549
ppmd_125,bench_llr_latency_cycles,10
ppmd_125,bench_symbol_rate_msps,7.8125
ppmd_125,bench_weight_latency_cycles,132
ppmd_125,cell_area_um2,715988
ppmd_125,core_area_um2,2.70279e+06
ppmd_125,die_area_um2,2.74632e+06
ppmd_125,excepted_endpoints,39448
ppmd_125,exceptions,12
ppmd_125,hold_slack_ns,0.058321
ppmd_125,max_delays_ns,48
ppmd_125,period_ns,8
ppmd_125,power_mw,42.3492
ppmd_125,setup_slack_ns,0.09323
ppmd_125,synth_cells,23051
ppmd_125,timed_endpoints,61908
ppmd_125,wire_length_um,3.2021e+06
