run,flow_commit,rtl_sha256,lanes,cells,registers,cell_area_um2,core_um,placed_util_pct,setup_flow_ns,setup_func_ns,setup_pdoff_ns,setup_shift_ns,hold_ns,equivalence,flow_checks,stage,wns_ns,tns_ns,overflow_edges,drc_markers
synth_lanes64,b129881,da1962247bec,64,26358,6239,489864,,,,,,,,,,,,,,
synth_lanes32,b129881,da1962247bec,32,23222,5796,443217,,,,,,,,,,,,,,
placed_lanes64,b129881,da1962247bec,64,26358,6239,489864,2177.28x1451.52,56.8,0.070,0.070,0.070,14.756,-0.568,equivalent,pass,,,,,
signoff_early_lanes64,b129881,da1962247bec,64,,,,,,,,,,,,fail without design.json; partial with a scratch one,,,,,
route_base,698444e+,,64,,,,,,,,,,0.023,,,12_eco,-0.805,,2249,0
route_gaps60_channel140,698444e+,,64,,,,,,,,,,0.027,,,12_eco,0.033,0,1688,0
route_gap_blockages,698444e+,,64,,,,,,,,,,0.007,,,12_eco,0.441,0,3135,0
route_gaps80_metal2,698444e+,,64,,,,,,,,,,0.089,,,10_groute,-0.300,-6.304,801,
route_gaps100,698444e+,,64,,,,,,,,,,0.094,,,10_groute,0.422,0,130,
route_metal3,698444e+,,64,,,,,,,,,,0.099,,,10_groute,0.285,0,32,
route_gap_rows,698444e+,,64,,,,,,,,,,0.098,,,10_groute,0.021,0,64,
route_strip_cap35,698444e+,,64,,,,,,,,,,0.100,,,10_groute,-0.538,-7.290,8,
route_strip_cap30_metal5,698444e+,,64,,,,,,,,,,0.097,,,10_groute,-1.044,-37.226,7,
route_feedthrough_anchors,698444e+,,64,,,,,,,,,,0.092,,,10_groute,0.325,0,8,
route_rail_vias,698444e+,,64,,,,,,,,,,0.093,,,10_groute,-0.083,-0.083,1,
route_iterations,698444e+,,64,,,,,,,,,,0.093,,,10_groute,-0.083,-0.083,1,
route_north_channel110,698444e+,,64,,,,,,,,,,0.099,,,10_groute,-1.609,-140.300,3,
route_reset_tree,698444e+,,64,,,,,,,,,,0.099,,,10_groute,0.111,0,1,
route_north_channel120,698444e+,,64,,,,,,,,,,0.088,,,10_groute,-0.477,-7.409,1,
route_full_reroute,698444e+,,64,,,,,,,,,,0.038,,,10_groute,-0.575,-11.305,1,
route_gate_at_port,8c21f42,,64,,,,,,,,,,0.035,,,10_groute,0.516,0,1,
route_overflow_count,8c21f42,,64,,,,,,,,,,0.060,,,12_eco,0.608,0,0,0
route_domain_sources,8c21f42+,,64,,,,,,,,,,0.058,,,12_eco,0.335,0,0,0
route_kept_logic,8c21f42+,,64,,,,,,,,,,0.047,,,10_groute,0.240,0,1,
route_metal4,8c21f42+,,64,,,,,,,,,,0.030,,,12_eco,0.306,0,0,0
route_border_cells,8c21f42+,,64,,,,,,,,,,0.050,,,12_eco,0.585,0,0,0
route_diode_domains,f5a8371,,64,,,,,,,,,,0.050,,,12_eco,0.585,0,0,0
signoff_scratch_route_base,698444e+,,64,,,683600,,,,-0.417,-0.417,,-0.024,,,signoff,-0.731,,2249,0
signoff_scratch_overflow_count,8c21f42,,64,,,687710,,,,0.110,,,0.017,equivalent,,signoff,0.110,,0,0
signoff_full,00f07dd,cde7feca09f3,64,36674,6339,683013,2188.80x1459.08,57.7,,0.296,0.296,11.444,0.029,equivalent,,signoff,0.296,0,0,0
signoff_record,c07fdb3,cde7feca09f3,64,36674,6339,683013,2188.80x1459.08,57.7,,0.296,0.296,11.444,0.029,equivalent,,signoff,0.296,0,0,0
release_1.1,deb2f69,cde7feca09f3,64,36674,6339,683013,2188.80x1459.08,57.7,,0.296,0.296,11.444,0.029,equivalent,,signoff,0.296,0,0,0
release_1.2_eco,c103d7a,,64,36692,6343,683416,2188.80x1459.08,57.7,,0.295,0.295,11.443,0.029,equivalent,,signoff,0.295,0,0,0
grade125_attempt0,c103d7a,,64,36692,6343,683416,2188.80x1459.08,57.7,,-0.400,-0.400,11.443,0.029,,,signoff_timing_8.0ns,-0.400,,,
grade125_attempt1,9094179,de1310b8006c,64,,,,2188.80x1459.08,,0.243,0.253,0.253,12.737,0.066,,,signoff_timing_8.0ns,0.253,,0,
grade125_attempt2,d4d1e6b,3c4d7b354903,64,,,,2188.80x1459.08,,0.207,0.303,0.303,13.078,0.047,,,signoff_timing_8.0ns,0.303,,0,
grade125_attempt3,5a5effc,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,0.046,0.111,0.111,12.753,0.026,,,signoff_timing_8.0ns,0.111,,0,
signoff_record_1.3_115,5a5effc,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,,0.806,0.806,12.753,0.026,equivalent,pass,signoff,0.806,0,0,0
signoff_record_1.3_125,5a5effc,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,,0.111,0.111,12.753,0.026,equivalent,pass,signoff,0.111,0,0,0
release_1.3_115,c8d42af,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,,0.806,0.806,12.753,0.026,equivalent,pass,signoff,0.806,0,0,0
release_1.3_125,c8d42af,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,,0.111,0.111,12.753,0.026,equivalent,pass,signoff,0.111,0,0,0
power_attempt0_release1.3_115,c8d42af,3c4d7b354903,64,37868,6343,708683,2188.80x1459.08,58.5,,0.806,0.806,12.753,0.026,equivalent,pass,signoff_power_window,0.806,,0,
power_attempt1_125,uncommitted,b2c658002639,64,,6356,,2188.80x1459.08,,,-0.636,-0.636,,0.091,,,signoff_timing_8.0ns,-0.636,-27.86,0,
power_attempt2_125,cb4b195,b2c658002639,64,,6356,,2188.80x1459.08,,-0.005,0.001,0.001,,0.055,equivalent,pass,signoff_timing_8.0ns,0.001,0,0,
power_attempt3_125,uncommitted,b2c658002639,64,,6356,,2188.80x1459.08,,-0.058,-0.004,-0.004,,0.039,,,signoff_timing_8.0ns,-0.004,-0.004,0,
power_attempt4,uncommitted,b2c658002639,64,,6356,,2188.80x1459.08,,-0.198,,,,,,,detail_route_stopped,,,0,
power_attempt5_125,uncommitted,b2c658002639,64,,6356,,2188.80x1459.08,,0.060,0.074,0.074,,0.032,,,signoff_timing_8.0ns,0.074,0,0,
power_attempt6,uncommitted,b2c658002639,64,,6356,,2188.80x1459.08,,,,,,,,,detail_route_stopped,,,0,
power_attempt7_125,4cf7f81,b2c658002639,64,35532,6356,712172,2188.80x1459.08,58.6,0.015,0.094,0.094,11.679,0.056,equivalent,pass,signoff_timing_8.0ns,0.094,0,0,0
signoff_record_1.4_115,4cf7f81,b2c658002639,64,35532,6356,712172,2188.80x1459.08,58.6,,0.789,0.789,11.679,0.056,equivalent,pass,signoff,0.789,0,0,0
signoff_record_1.4_125,4cf7f81,b2c658002639,64,35532,6356,712172,2188.80x1459.08,58.6,,0.094,0.094,11.679,0.056,equivalent,pass,signoff,0.094,0,0,0
eco_t1,ed429e7,6fe1c474be9e,64,,6356,,2188.80x1459.08,,,,,,,,,signoff_failed_netlist_names_special_wiring,,,0,
eco_t2,uncommitted,6fe1c474be9e,64,,6356,,2188.80x1459.08,,,,,,,,,signoff_failed_routing_off_grid,,,0,
signoff_record_1.5_115,7efccc3,6fe1c474be9e,64,36593,6356,724038,2188.80x1459.08,59.0,0.048,0.626,0.626,14.001,0.059,equivalent,pass,signoff,0.626,0,0,0
signoff_record_1.5_125,7efccc3,6fe1c474be9e,64,36593,6356,724038,2188.80x1459.08,59.0,0.048,0.071,0.071,14.001,0.059,equivalent,pass,signoff,0.071,0,0,0
eco_record_1.6_115,9d34f74,86a67b6cd59a,64,36593,6360,724038,2188.80x1459.08,59.0,-0.003,0.596,0.596,13.958,0.059,equivalent,pass,signoff_failed_fault_spare_leaf_filled,0.596,0,0,0
eco_record_1.6_125,9d34f74,86a67b6cd59a,64,36593,6360,724038,2188.80x1459.08,59.0,-0.003,0.071,0.071,13.958,0.059,equivalent,pass,signoff_open_frozen_metal1,0.071,0,0,0
release_1.6_base_115,87485f9,6fe1c474be9e,64,36593,6356,724038,2188.80x1459.08,59.0,0.048,0.626,0.626,14.001,0.059,equivalent,pass,signoff,0.626,0,0,0
release_1.6_base_125,87485f9,6fe1c474be9e,64,36593,6356,724038,2188.80x1459.08,59.0,0.048,0.071,0.071,14.001,0.059,equivalent,pass,signoff,0.071,0,0,0
release_1.6_eco_115,87485f9,86a67b6cd59a,64,36593,6360,724038,2188.80x1459.08,59.0,-0.003,0.596,0.596,13.958,0.059,equivalent,pass,signoff_open_frozen_metal1,0.596,0,0,0
release_1.6_eco_125,87485f9,86a67b6cd59a,64,36593,6360,724038,2188.80x1459.08,59.0,-0.003,0.071,0.071,13.958,0.059,equivalent,pass,signoff_open_frozen_metal1,0.071,0,0,0
layout_1.7_attempt1,aef16de,,64,,,,2188.80x1459.08,,-0.274,,,,0.053,,,eco,-0.274,,0,
layout_1.7_attempt2_skew,e0ca9de,,64,,,,2188.80x1459.08,,-0.165,,,,0.053,,,eco,-0.165,,0,
layout_1.7_attempt3_effort,d3ffcc6,,64,,,,2188.80x1459.08,,-0.071,0.052,0.052,,0.051,,,signoff_125_slack_only,0.052,,0,
layout_1.7_attempt4_area_price,uncommitted,,64,,,,2188.80x1459.08,,,,,,,,,global_route_overflow,,,1,
layout_1.7_attempt5_skew_target,40acd65,,64,,,,2188.80x1459.08,,0.092,0.104,0.104,12.457,0.065,,,signoff_125_clocks_fail,0.104,,0,
layout_1.7_attempt6_port_buffer,f9672cc,,64,,,,2188.80x1459.08,,0.064,0.113,0.113,13.265,0.075,,,signoff_125_clocks_fail,0.113,,0,
layout_1.7_attempt7_buffers,1ec9f72,,64,,,,2188.80x1459.08,,0.079,0.128,0.128,,0.091,,,signoff_125_slack_clocks,0.128,,0,
release_1.7_first_run_125,3d04d8c,,64,,,,2188.80x1459.08,,0.006,0.093,0.093,,0.070,equivalent,,signoff_fail_gatesim_record,0.093,0,0,0
layout_1.7_attempt8_spare_reach,uncommitted,,64,,,,2188.80x1459.08,,,,,,,,,routing_placement_check_fail,,,0,
layout_1.7_ecolock_125,bfac483,,64,,,,2188.80x1459.08,,-0.033,0.058,0.058,,0.056,,,signoff_125_slack_clocks,0.058,,0,
layout_1.8_attempt1_tables_post1,faf258a,,64,,,,2019.84x1338.12,,-0.666,,,,,,,global_route_overflow,-0.622,-1.816,1,
layout_1.8_attempt2_south_gaps_140,uncommitted,,64,,,,2019.84x1338.12,,-0.154,,,,,,,global_route_overflow,-0.207,,23,
layout_1.8_attempt3_channel_137,uncommitted,,64,,,,2019.84x1338.12,,-0.093,,,,,,,global_route_overflow,-0.324,,3,
layout_1.8_attempt4_gaps_escape_120,uncommitted,,64,,,,2019.84x1338.12,,-0.332,,,,,,,global_route_overflow,-0.467,-0.341,3,
layout_1.8_attempt5_tables_post0_115,44a6779,,64,,,,2019.84x1338.12,67.2,-0.095,0.731,0.731,11.605,0.054,,,signoff_trial_ir_sources_spares_fail,0.731,,0,
layout_1.8_attempt5_tables_post0_125,44a6779,,64,,,,2019.84x1338.12,67.2,-0.095,0.036,0.036,11.605,0.054,,,signoff_trial_ir_sources_spares_fail,0.036,,0,
layout_1.8_attempt6_strip_spares_centred,uncommitted,,64,,,,2019.84x1338.12,,,,,,,,,global_route_overflow,,,1,
layout_1.8_attempt7_metal2_capacity,6b9195b,,64,,,,2019.84x1338.12,,-0.190,,,,0.081,,,routed_flow_timer,-0.190,,0,
layout_1.8_attempt8_reset_chain_115,e66d39a,,64,,,,2019.84x1338.12,66.9,-0.112,0.746,0.746,12.153,0.062,,,signoff_record_run,0.746,,0,
layout_1.8_attempt8_reset_chain_125,e66d39a,,64,,,,2019.84x1338.12,66.9,-0.112,0.051,0.051,12.153,0.062,,,signoff_record_run,0.051,,0,
layout_1.8_attempt9_eco_sizing,03b8ec3,,64,,,,2019.84x1338.12,66.9,0.051,,,,0.061,,,routed_eco,0.051,,0,0
layout_1.9_attempt1_mended_rtl,53f2ac6,,64,23063,6354,,2019.84x1338.12,67.2,-0.239,,,,0.053,,,global_route_overflow,-0.239,-0.472,6,
layout_1.9_attempt2_crossing_cap,uncommitted,,64,23063,6354,,2019.84x1338.12,,-0.023,,,,0.045,,,global_route_overflow,-0.023,-0.039,1,
layout_1.9_attempt3_gap_caps,uncommitted,,64,23063,6354,,2019.84x1338.12,,-0.023,,,,0.045,,,global_route_overflow,-0.023,-0.039,1,
layout_1.9_attempt4_metal4_capacity,uncommitted,,64,23063,6354,,2019.84x1338.12,,-0.018,,,,0.072,,,routed_eco_stopped,-0.018,-0.049,0,0
layout_1.9_attempt5_eco_dont_touch,d3bb21a,,64,23063,6354,,2019.84x1338.12,,0.059,,,,0.049,,,routed_eco,0.059,,0,0
