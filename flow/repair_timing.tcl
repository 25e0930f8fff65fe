source [file dirname [info script]]/common.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/clocks.tcl

open_timed_stage 8_cts
phase_margins
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

repair_design
set_power_domains

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_power_domains
detailed_placement

# once more on the legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_power_domains
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $corners {
    utl::report [format "repaired at %s: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

save_stage 9_repaired
