# pdoff: operation with the datapath supply off, at the period that the grade's file sets in core_period before it sources this one
set constraint_dir [file dirname [info script]]

set cfg_divisor 2
set async_bound $core_period
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode is tied low on the board in operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the board in operation
set_case_analysis 0 [get_ports scan_en]
# POWER.CLAMP stays set while VDD_PD is off, which holds the enable pin of every clamp low on the AND
# clamps. Each datapath output is then held at its clamp value and only the always-on logic is timed.
set_case_analysis 0 [get_pins u_iso_*/B -filter "full_name !~ u_iso_st_busy*"]
# the same for the OR clamp of busy, whose enable pin is held high
set_case_analysis 1 [get_pins u_iso_st_busy.*/B]

source [file join $constraint_dir ppmd_board.sdc]
source [file join $constraint_dir ppmd_ports.sdc]
