set constraint_dir [file dirname [info script]]

set core_period 8.0
set cfg_divisor 2
set async_bound $core_period
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode is tied low on the board in operation. It only selects the reset bypass and opens the
# clamps, which shift times at 40 ns, and left free it would time false paths through the reset muxes.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir ppmd_board.sdc]
source [file join $constraint_dir ppmd_ports.sdc]

# scan_en is left free, so that the shift paths are built and repaired at the functional clock beside
# the functional ones. It is timed from a clk_cfg edge, which is also a clk_core edge, so that its
# fanout tree gets a full cycle of either clock.
set_input_delay {*}$cfg -min 0.0 [get_ports scan_en]
set_input_delay {*}$cfg -max 0.0 [get_ports scan_en]
