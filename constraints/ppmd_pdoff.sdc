# pdoff at the 115 MHz grade: clk_core at 8.695 ns, clk_cfg at twice that
set core_period 8.695
source [file join [file dirname [info script]] ppmd_pdoff_mode.sdc]
