create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is divided from clk_core outside the block and reaches its port in phase with it
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by $cfg_divisor [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# reset network
# Both resets are asserted and released by registers on their own clock, and clk_cfg logic reads registers
# that the clk_core reset clears. Clear-to-output arcs are therefore timed as data paths.
set sta_preset_clear_arcs_enabled 1
