set constraint_dir [file dirname [info script]]

set core_period 8.695
set cfg_divisor 2
# With test_mode free the reset ports also clear every register directly, and reach the outputs through
# the clear-to-output arcs. Sign-off bounds those test-mode paths at the 40 ns shift period, so here they
# get one clk_cfg period, which keeps them reachable and still above the operating bound.
set async_bound [expr {$core_period * $cfg_divisor}]
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode and scan_en are not held here, so that the functional and the shift paths are both built
# and repaired at the functional clock. Sign-off holds them in each mode.

source [file join $constraint_dir ppmd_board.sdc]
source [file join $constraint_dir ppmd_ports.sdc]

# Test controls are timed from a clk_cfg edge, which is also a clk_core edge, so that their fanout trees
# get a full cycle of either clock.
set_input_delay {*}$cfg -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$cfg -max 0.0 [get_ports {test_mode scan_en}]
