source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/trees.tcl

open_stage 6_stitch
set block [ord::get_db_block]

# a tie cell next to each tied pin
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set_power_domains

split_domain_nets sg13g2_buf_8
hold_border_cells

# a buffer at each port, so that no board load or long pin wire sits on a register or a clamp
buffer_ports
set_power_domains

# trees by location for the widest nets
build_trees $tree_least_loads sg13g2_buf_8 $tree_tiles
set_power_domains

# drive, slew and fanout, with the scan enable and the resets among the wide nets
estimate_parasitics -placement
repair_design -pre_placement
set_power_domains

# Setup at the slow corner under ideal clocks. Here and in every later repair the logic stays as
# synthesized: rebuilt cones once shared a datapath inverter with the register block, so that an
# always-on cell read a switched net.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains

detailed_placement

# once more on the legal places, where long moves into a fence have stretched some nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_placed
write_verilog $build/7_placed.v
