set scan_chains 16
set scan_pd_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set scan_ao_core_chains {13}
set scan_cfg_chains {14 15}
set scan_band 20

# first stages of the synchronizers, which no chain may end on
set sync_first_stage {\.stage1(\$|$)}

# clamp that the datapath chains end on, one bit a chain
set scan_out_clamp u_iso_scan_out
