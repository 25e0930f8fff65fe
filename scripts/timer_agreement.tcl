# The flow's timer on a routed layout, as a flow stage times it: both corners, the flow's extraction with
# sign-off's capacitance factors and cut resistances, and the constraints of one sign-off mode. It writes
# the worst setup slack at slow and the worst hold slack at fast, for comparison with a sign-off run of
# the same layout.
source [file dirname [info script]]/../flow/common.tcl

set def $::env(AGREE_DEF)
set report $::env(AGREE_REPORT)
read_corner_libraries
read_views
read_def $def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_stage agree

set out [open $report w]
puts $out [format "setup slow %.4f" [sta::worst_slack -max -scene slow]]
puts $out [format "hold fast %.4f" [sta::worst_slack -min -scene fast]]
close $out
report_checks -path_delay max -scene slow -format full_clock_expanded -group_path_count 1
utl::report "timer agreement: [string map {\n {, }} [string trim [exec cat $report]]]"
