set constraint_dir [file dirname [info script]]

# The tester shifts at 25 MHz, and in test mode the top passes clk_core to clk_cfg undivided.
set core_period 40.0
set cfg_divisor 1
set async_bound $core_period
source [file join $constraint_dir ppmd_clocks.sdc]

# test_mode is held high through the whole test
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_dir ppmd_board.sdc]

# tester budgets
# The tester uses only the scan ports, but every port gets half a period each way so that no endpoint
# is left unconstrained while the chains shift.
set tester_budget [expr {$core_period / 2}]

set core_inputs [concat [get_ports -filter "direction == input" {cnt_* llr_* post_* tag_*}] $scan_core_inputs]
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max $tester_budget $core_inputs

set core_outputs [concat [get_ports -filter "direction == output" {cnt_* llr_* post_* tag_*}] $scan_core_outputs]
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max $tester_budget $core_outputs

set cfg_inputs [concat [get_ports -filter "direction == input" axi_*] $scan_cfg_inputs]
set_input_delay {*}$cfg -min 0.0 $cfg_inputs
set_input_delay {*}$cfg -max $tester_budget $cfg_inputs

set cfg_outputs [concat [get_ports -filter "direction == output" {axi_* irq pwr_pd_req}] $scan_cfg_outputs]
set_output_delay {*}$cfg -min 0.0 $cfg_outputs
set_output_delay {*}$cfg -max $tester_budget $cfg_outputs
