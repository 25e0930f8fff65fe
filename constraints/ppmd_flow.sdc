set constraint_dir [file dirname [info script]]

set core_period 8.695
set cfg_divisor 2
set async_bound $core_period
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode and scan_en are not held here, so that the functional and the shift paths are both built
# and repaired at the functional clock. Sign-off holds them in each mode.

source [file join $constraint_dir ppmd_board.sdc]
source [file join $constraint_dir ppmd_ports.sdc]

# test controls, timed from the start of the cycle so that their fanout trees have a target
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 0.0 [get_ports {test_mode scan_en}]
