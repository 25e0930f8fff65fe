source [file dirname [info script]]/../flow/common.tcl

# worst slack of the paths between clk_core and clk_cfg at one corner, on the final layout with the
# sign-off run's parasitics, in a grade's func constraints; the slack of a crossing is the phase error
# that clk_cfg may have at its pin
set corner $::env(PHASE_CORNER)
read_corner_libraries $corner
read_db $build/final.odb
read_spef $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef
set ::clock_tree_built 1
read_sdc $::env(PHASE_SDC)
set_propagated_clock [all_clocks]

proc worst {from to side} {
    set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        utl::error FLW 60 "no $side path from $from to $to at $::corner"
    }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

set core_cfg_setup [worst clk_core clk_cfg max]
set core_cfg_hold [worst clk_core clk_cfg min]
set cfg_core_setup [worst clk_cfg clk_core max]
set cfg_core_hold [worst clk_cfg clk_core min]

# clk_cfg late eats the hold of clk_core to clk_cfg and the setup of clk_cfg to clk_core, early the other two
set lead [expr {min($core_cfg_setup, $cfg_core_hold)}]
set lag [expr {min($core_cfg_hold, $cfg_core_setup)}]
set report [open $::env(PHASE_REPORT) w]
puts $report [format "%-5s core>cfg setup %.3f hold %.3f  cfg>core setup %.3f hold %.3f  clk_cfg may lead %.3f ns, lag %.3f ns" \
    $corner $core_cfg_setup $core_cfg_hold $cfg_core_setup $cfg_core_hold $lead $lag]
close $report
if {$lead < 0 || $lag < 0} {
    utl::error FLW 61 "the paths between clk_core and clk_cfg fail at $corner in $::env(PHASE_SDC) with the clocks in phase"
}

# a window that the chip may already be built to, held as published, to the picosecond
if {[info exists ::env(PHASE_LEAD_MIN)] && [format %.3f $lead] < $::env(PHASE_LEAD_MIN)} {
    utl::error FLW 62 [format "clk_cfg may lead by %.3f ns at %s, under the published %.3f ns" $lead $corner $::env(PHASE_LEAD_MIN)]
}
if {[info exists ::env(PHASE_LAG_MIN)] && [format %.3f $lag] < $::env(PHASE_LAG_MIN)} {
    utl::error FLW 63 [format "clk_cfg may lag by %.3f ns at %s, under the published %.3f ns" $lag $corner $::env(PHASE_LAG_MIN)]
}
