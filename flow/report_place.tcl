source [file dirname [info script]]/common.tcl

# one mode a session: the flow's own constraints, or a sign-off mode's
set mode $::env(REPORT_MODE)
open_stage 7_placed
estimate_parasitics -placement
set reports $build/reports/$mode
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_drv.txt

# the unit of a cell is the second level of its name, or the first outside the datapath
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return ""
    }
    if {[lindex $parts 0] == "u_datapath" && [llength $parts] > 2} {
        return [lindex $parts 1]
    }
    return [lindex $parts 0]
}

# worst endpoints with the logic depth and the units that each path crosses
set table [open $reports/placed_worst.tsv w]
puts $table "slack_ns\tstartpoint\tendpoint\tcells\tbuffers\tunits"
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    set buffers 0
    set units {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
            continue
        }
        set cell [get_property $pin instance]
        incr cells
        if {[get_property [get_property $cell liberty_cell] is_buffer] || [get_property [get_property $cell liberty_cell] is_inverter]} {
            incr buffers
        }
        set unit [unit_of [get_full_name $cell]]
        if {$unit != "" && $unit ni $units} {
            lappend units $unit
        }
    }
    puts $table [format "%.3f\t%s\t%s\t%d\t%d\t%s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        $cells $buffers [join $units ,]]
}
close $table

set period [get_property [get_clocks clk_core] period]
set worst [sta::worst_slack -max]
set summary [open $reports/placed_timing.txt w]
puts $summary [format "worst slack %.3f ns in %s at the slow corner, %.1f%% of the %.3f ns period, total negative slack %.3f ns, worst hold slack %.3f ns" \
    $worst $mode [expr {100.0 * $worst / $period}] $period [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
