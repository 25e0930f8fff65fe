source [file dirname [info script]]/../flow/common.tcl

# One corner, one mode and one set of parasitics, read as sign-off reads them: the SPEF before the
# constraints, so that their clock arrivals are measured on it, and again after their loads. FILL_DEF
# reads the layout as DEF, for sign-off's own timer, which cannot read the flow's database.
set corner $::env(FILL_CORNER)
set spef $::env(FILL_SPEF)
read_corner_libraries $corner
if {[info exists ::env(FILL_DEF)]} {
    read_views
    read_def $::env(FILL_DEF)
} else {
    read_db $build/final.odb
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# every endpoint, and the paths between registers alone, which sign-off's figures compare with best
set report [open $::env(FILL_REPORT) w]
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach side {max min} {
    foreach {scope limits} [list all {} registers $registers] {
        set paths [find_timing_paths -path_delay $side {*}$limits -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            utl::error FLW 70 "no $side path at $corner in $::env(FILL_SDC)"
        }
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e9}]
        # the path's startpoint is not asked for: that call stops OpenROAD's timer
        set endpoint [get_full_name [$path pin]]

        # A search while the last one's paths are still held stops OpenROAD's timer, so they are let go
        # first. A search that finds no failing path stops it too, so it runs only behind a failing one.
        unset paths path
        set failing 0
        if {$slack < 0} {
            set failing [llength [find_timing_paths -path_delay $side {*}$limits -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        }
        puts $report [format "%s %s %.4f %d - %s" $side $scope $slack $failing $endpoint]
    }
}
close $report
