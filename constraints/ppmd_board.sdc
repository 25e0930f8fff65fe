source /opt/signoff/sdc.tcl

# board side, clocks included
set_load 0.020 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# resets and supply status
# These three inputs change at any time. The zero input delay only names the clock of each one's
# synchronizer, and the bounds below take the place of its setup and hold checks.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports {rst_cfg_n pwr_pd_good}]

# Outside test mode each reset port feeds only the first stage of its synchronizer, and in test mode it
# clears the registers of its side directly. Both paths are asynchronous, so they get a bound and no hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_core_n rst_cfg_n}]
# a reset edge has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# pwr_pd_good comes from the board's supply monitor and feeds only the first stage of its synchronizer.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports pwr_pd_good]
# the supply monitor's edge has no hold relation to either clock
set_false_path -hold -from [get_ports pwr_pd_good]

# scan chains 0 to 13 shift on clk_core, 14 and 15 on clk_cfg
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_cfg_inputs [get_ports {scan_in[14] scan_in[15]}]
set scan_cfg_outputs [get_ports {scan_out[14] scan_out[15]}]
