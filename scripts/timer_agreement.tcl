# The flow's timer on a routed layout, as a flow stage times it: both corners, the flow's extraction with
# sign-off's capacitance factors and cut resistances, and the constraints of one sign-off mode. Each
# path of the list, from a sign-off run of the same layout, is timed again: setup at slow, hold at fast.
source [file dirname [info script]]/../flow/common.tcl

read_corner_libraries
read_views
read_def $::env(AGREE_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_stage agree

proc one_of {kind name} {
    set found [get_$kind -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $found] != 1} {
        utl::error FLW 98 "no single one of the $kind is named $name"
    }
    return $found
}

set paths [open $::env(AGREE_PATHS)]
set out [open $::env(AGREE_REPORT) w]
while {[gets $paths line] >= 0} {
    lassign $line kind start end signoff
    set scene [expr {$kind == "max" ? "slow" : "fast"}]
    set found [find_timing_paths -from [one_of cells $start] -to [one_of pins $end] -path_delay $kind -scene $scene -group_path_count 1]
    if {[llength $found] == 0} {
        utl::error FLW 99 "the flow finds no $kind path from $start to $end"
    }
    puts $out [format "%s %s %s %s %.4f" $kind $start $end $signoff [sta::time_sta_ui [[lindex $found 0] slack]]]
}
close $paths
close $out
utl::report "timer agreement: [exec wc -l < $::env(AGREE_REPORT)] paths timed"
