# pdoff at the 125 MHz grade: clk_core at 8.0 ns, clk_cfg at twice that
set core_period 8.0
source [file join [file dirname [info script]] ppmd_pdoff_mode.sdc]
