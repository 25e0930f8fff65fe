source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl

open_stage 4_grid

# a first spread, then pins move toward their logic and the timed placement starts from there
global_placement -skip_io -density $place_density -random_seed $place_seed
place_ports
# the placer leaves the netlist alone: every cell needs its domain's fence, and repair follows
# once the domains of new cells are set
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# new buffers join the domain that they serve
set_power_domains

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global
