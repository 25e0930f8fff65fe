# synthesis of ppmd; settings come from the make include in this folder
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}

# the placer and scan own these; the clock gate stays only where the text places it
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# registers pair by name with the text for the equivalence proof and the sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# nothing crosses the border of the switched domain, and its cells keep its path in their names
set_keep_hierarchy ppmd_datapath

read_rtl -top ppmd -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat -paths $out/ppmd.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
