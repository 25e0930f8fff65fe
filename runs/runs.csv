run,flow_commit,rtl_sha256,lanes,cells,registers,cell_area_um2,core_um,placed_util_pct,setup_flow_ns,setup_func_ns,setup_pdoff_ns,setup_shift_ns,hold_ns,equivalence,flow_checks
synth_lanes64,b129881,da1962247bec,64,26358,6239,489864,,,,,,,,,
synth_lanes32,b129881,da1962247bec,32,23222,5796,443217,,,,,,,,,
placed_lanes64,b129881,da1962247bec,64,26358,6239,489864,2177.28x1451.52,56.8,0.070,0.070,0.070,14.756,-0.568,equivalent,pass
signoff_early_lanes64,b129881,da1962247bec,64,,,,,,,,,,,,fail without design.json; partial with a scratch one
