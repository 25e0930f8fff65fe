# func: operation, at the period that the grade's file sets in core_period before it sources this one
set constraint_dir [file dirname [info script]]

set cfg_divisor 2
set async_bound $core_period
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode is tied low on the board in operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the board in operation
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir ppmd_board.sdc]
source [file join $constraint_dir ppmd_ports.sdc]
