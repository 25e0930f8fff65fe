source [file dirname [info script]]/../flow/common.tcl

set corner $::env(PORT_CORNER)
set report_file $::env(PORT_REPORT)

# the final layout with its parasitics, or the block's timing model in a wrapper of its own
read_corner_libraries $corner
if {[info exists ::env(PORT_MODEL)]} {
    read_liberty -corner $corner $::env(PORT_MODEL)
    read_verilog $::env(PORT_WRAPPER)
    link_design ppmd_wrapper
    set design "model $::env(PORT_MODEL)"
} else {
    # PORT_DEF reads the layout as DEF, for a timer that cannot read the flow's database
    if {[info exists ::env(PORT_DEF)]} {
        read_views
        read_def $::env(PORT_DEF)
    } else {
        read_db $build/final.odb
    }
    read_spef $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef
    set ::clock_tree_built 1
    set design "layout [expr {[info exists ::env(PORT_DEF)] ? $::env(PORT_DEF) : "$build/final.odb"}]"
}
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# worst slack of the paths from a group's inputs and to its outputs
set groups {
    cnt {cnt_*}
    tag {tag_*}
    llr {llr_*}
    post {post_*}
    axi {axi_*}
    scan {scan_*}
    irq_pwr {irq pwr_*}
    reset {rst_*}
}

proc worst {side args} {
    set slack ""
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
        set value [expr {[$path slack] * 1e9}]
        if {$slack == "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc format_slack {slack} {
    if {$slack == ""} {
        return [format %9s -]
    }
    return [format %9.4f $slack]
}

# With PORT_LISTED, an input group counts as sign-off's report lists it: that report gives the worst
# path of every endpoint, and an input counts only where such a path starts from it. A path from an
# input that is not the worst of its endpoint is missing there, so the worst path from the input can
# be worse than the listed one, and only the listed one can be compared with sign-off's figure.
proc listed_starts {side} {
    set starts [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [[[$path path] start_path] pin]]
        set value [expr {[$path slack] * 1e9}]
        if {![dict exists $starts $start] || $value < [dict get $starts $start]} {
            dict set starts $start $value
        }
    }
    return $starts
}

proc worst_listed {starts ports} {
    set slack ""
    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $starts $name] && ($slack == "" || [dict get $starts $name] < $slack)} {
            set slack [dict get $starts $name]
        }
    }
    return $slack
}

set listed [expr {[info exists ::env(PORT_LISTED)] && $::env(PORT_LISTED)}]
if {$listed} {
    set listed_max [listed_starts max]
    set listed_min [listed_starts min]
    if {[dict size $listed_max] == 0 || [dict size $listed_min] == 0} {
        error "port slack: no listed path"
    }
}

set report [open $report_file w]
puts $report "# $corner, $design, constraints $::env(PORT_SDC)[expr {$listed ? ", inputs as listed by endpoint" : ""}]"
puts $report [format "%-8s %-6s %5s %9s %9s" group side ports setup_ns hold_ns]
foreach {group patterns} $groups {
    foreach {side direction option} {in input -from out output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] == 0} {
            continue
        }
        if {$listed && $side == "in"} {
            set setup [worst_listed $listed_max $ports]
            set hold [worst_listed $listed_min $ports]
        } else {
            set setup [worst max $option $ports]
            set hold [worst min $option $ports]
        }
        puts $report [format "%-8s %-6s %5d %s %s" $group $side [llength $ports] [format_slack $setup] [format_slack $hold]]
    }
}

# The asynchronous inputs again, each by the clock of the registers that it reaches, where the model
# has a check at its pin against that clock. In shift the bounds from the resets to the outputs are
# the worst paths of those ports and would hide the resets' own checks.
proc worst_capture {side port to clock} {
    foreach path [find_timing_paths -from $port -to $to -path_delay $side -group_path_count 10 -endpoint_path_count 10 -sort_by_slack] {
        if {[get_name [$path target_clk]] == $clock} {
            return [expr {[$path slack] * 1e9}]
        }
    }
    return ""
}

# The timing model counts an asynchronous input against the clock at its port and gives its setup
# arc back the capture latency of the register that ends the worst path here (timing_model.tcl).
# Where another register reached from the port has an earlier clock, the model's arc is tighter than
# flat timing: its slack is the least over those registers of the slack plus the register's capture
# latency, less the latency of the worst path's register. PORT_EXPECT writes the report again with
# that slack in the model's place, for the comparison with the model in a wrapper.
proc model_capture {port to clock} {
    set least ""
    set worst_latency ""
    foreach path [find_timing_paths -from $port -to $to -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_name [$path target_clk]] != $clock} {
            continue
        }
        if {!([$path is_path_delay] && [$path target_clk_delay] == 0)} {
            return ""
        }
        set capture [$path target_clk_path]
        if {$capture == "NULL"} {
            error "port slack: [get_full_name $port] to [get_full_name [$path pin]] has no capture clock path"
        }
        set latency [$capture arrival]
        if {$worst_latency == ""} {
            set worst_latency $latency
        }
        set value [expr {[$path slack] + $latency}]
        if {$least == "" || $value < $least} {
            set least $value
        }
    }
    if {$least == ""} {
        return ""
    }
    return [expr {($least - $worst_latency) * 1e9}]
}

set expect_rows {}
if {[info exists ::env(PORT_CAPTURES)]} {
    foreach clock [all_clocks] {
        set clock [get_name $clock]
        if {[info exists ::env(PORT_MODEL)]} {
            set ends [get_pins -filter "direction == input" u_ppmd/*]
        } else {
            set ends [all_registers -clock $clock]
        }
        foreach port [get_ports -filter "direction == input" {rst_* pwr_*}] {
            set setup [worst_capture max $port $ends $clock]
            if {$setup != ""} {
                set hold [worst_capture min $port $ends $clock]
                puts $report [format "%-8s %-6s %5d %s %s" [get_full_name $port] "in:$clock" 1 [format_slack $setup] [format_slack $hold]]
                if {[info exists ::env(PORT_EXPECT)]} {
                    set model [model_capture $port $ends $clock]
                    if {$model == ""} {
                        set model $setup
                    }
                    lappend expect_rows [format "%-8s %-6s %5d %s %s" [get_full_name $port] "in:$clock" 1 [format_slack $model] [format_slack $hold]]
                }
            }
        }
    }
}
puts $report [format "%-8s %-6s %5s %s %s" all - - [format_slack [sta::worst_slack -max]] [format_slack [sta::worst_slack -min]]]
close $report

# the same report with the model's slack on the asynchronous inputs' rows
if {[info exists ::env(PORT_EXPECT)]} {
    if {[info exists ::env(PORT_MODEL)] || ![info exists ::env(PORT_CAPTURES)]} {
        error "port slack: PORT_EXPECT goes with PORT_CAPTURES on the layout"
    }
    set source [open $report_file]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set expect [open $::env(PORT_EXPECT) w]
    puts $expect "# the slacks that the timing model should give, from [file tail $report_file]"
    set rows [dict create]
    foreach row $expect_rows {
        dict set rows [join [lrange $row 0 1]] $row
    }
    foreach line [lrange $lines 1 end] {
        set key [join [lrange $line 0 1]]
        puts $expect [expr {[dict exists $rows $key] ? [dict get $rows $key] : $line}]
    }
    close $expect
}

# each clock's mean arrival and the register nearest it, as the sign-off command's constraint procedures find them
if {[info exists ::env(PORT_ARRIVALS)]} {
    source /opt/signoff/sdc.tcl
    set arrivals [open $::env(PORT_ARRIVALS) w]
    puts $arrivals [format "%-8s %9s %9s %9s %s" clock mean_ns early_ns late_ns register]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin [lindex [at_mean_arrival $name] 3]
        if {$pin == ""} {
            error "port slack: $name has no clock tree to count from"
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
            error "port slack: no rising arrival of $name at [get_full_name $pin]"
        }
        puts $arrivals [format "%-8s %9.6f %9.6f %9.6f %s" $name [mean_clock_arrival $name] $early $late [get_full_name $pin]]
    }
    close $arrivals
}
