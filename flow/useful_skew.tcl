# Registers that capture late on an early leaf of their tree get their clock later by one delay cell on
# their own clock pin. The ports' delays count from the tree's mean arrival, so a register that the
# tree clocks early loses that much on a path from a port, and the repairs cannot buy it back on a long
# path. A delay is kept only where the register's own launches and its hold have room for it, at both
# corners, and where it leaves the register within reach of its clock's mean arrival, as sign-off holds
# registers on port paths.

proc worst_slack_of {paths} {
    set slack 1e9
    foreach path $paths {
        set slack [expr {min($slack, [$path slack] * 1e9)}]
    }
    return $slack
}

proc launch_slack {register} {
    return [worst_slack_of [find_timing_paths -path_delay max -from [get_pins $register/CLK] -group_path_count 1 -sort_by_slack]]
}

proc capture_slacks {register kind} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {CLK RESET_B}} {
            continue
        }
        set slack [expr {min($slack, [worst_slack_of [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]])}]
    }
    return $slack
}

proc off_mean {register} {
    set worst 0.0
    with_output_to_variable text {report_arrival -scene [lindex $::corners 0] -digits 6 [get_pins $register/CLK]}
    if {![regexp {\((\S+) \^\) r } $text - clock]} {
        utl::error FLW 90 "no rising clock edge reaches $register: $text"
    }
    foreach corner $::corners {
        if {![dict exists $::skew_means $clock $corner]} {
            dict set ::skew_means $clock $corner [mean_clock_arrival $clock $corner]
        }
        set arrival [clock_arrival [[[ord::get_db_block] findInst $register] findITerm CLK] $corner]
        set worst [expr {max($worst, abs($arrival - [dict get $::skew_means $clock $corner]))}]
    }
    return $worst
}

# a buffer between a register's clock pin and the net that drives it
proc add_clock_buffer {register master name} {
    set block [ord::get_db_block]
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_clock_buffer {register buffer} {
    set clock_pin [[[ord::get_db_block] findInst $register] findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# The clock gate that a register sits behind, through the buffers, inverters and delay cells of its
# leaf, or NULL where none is
proc register_gate {register} {
    set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
    while {$net != "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match $::clock_gate_cells $master]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# A delay also moves the mean arrival of the register's gated branch, which the clock check holds to
# the datapath tree's mean; the branch keeps within skew_branch_reach of it at both corners.
proc branch_off {register} {
    set gate [register_gate $register]
    if {$gate == "NULL" || [$gate getName] == $::root_gate} {
        return 0.0
    }
    set registers [register_sinks [[$gate findITerm GCLK] getNet]]
    set worst 0.0
    foreach corner $::corners {
        if {![dict exists $::skew_tree_means $corner]} {
            dict set ::skew_tree_means $corner [mean_arrival $::datapath_registers $corner]
        }
        set worst [expr {max($worst, abs([mean_arrival $registers $corner] - [dict get $::skew_tree_means $corner]))}]
    }
    return $worst
}

proc skew_allowed {register margin} {
    return [expr {[capture_slacks $register min] >= $::skew_hold_margin && [launch_slack $register] >= $margin
        && [off_mean $register] <= $::skew_mean_reach && [branch_off $register] <= $::skew_branch_reach}]
}

# Each register takes up to skew_most_cells buffers in a chain, each tried as each cell of skew_cells in
# turn; the last trial that keeps the bounds stands.
proc delay_late_captures {margin} {
    set ::skew_means [dict create]
    set ::skew_tree_means [dict create]
    set block [ord::get_db_block]
    set delayed 0
    set cells 0
    set ends [find_timing_paths -path_delay max -group_path_count $::skew_least_ends -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path $ends {
        set inst [$block findInst [regsub {/[^/]+$} [get_full_name [$path pin]] {}]]
        if {$inst == "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set register [$inst getName]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
            continue
        }
        set before [capture_slacks $register max]
        if {$before >= $margin} {
            continue
        }
        set chain {}
        set done 0
        while {!$done && [llength $chain] < $::skew_most_cells} {
            set buffer ""
            set kept ""
            foreach master $::skew_cells {
                if {$buffer == ""} {
                    set buffer [add_clock_buffer $register $master skew_delay_${cells}]
                } else {
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                }
                if {![skew_allowed $register $margin]} {
                    set done 1
                    break
                }
                set kept $master
                if {[capture_slacks $register max] >= $margin} {
                    set done 1
                    break
                }
            }
            if {$kept == ""} {
                remove_clock_buffer $register $buffer
                break
            }
            if {[[$buffer getMaster] getName] != $kept} {
                $buffer swapMaster [[ord::get_db] findMaster $kept]
            }
            lappend chain $kept
            incr cells
        }
        if {[llength $chain] == 0} {
            continue
        }
        utl::report [format "useful skew: %s clocked later through %s, setup %.3f to %.3f ns" $register \
            [join $chain " and "] $before [capture_slacks $register max]]
        incr delayed
    }
    utl::report "useful skew: $delayed registers clocked later by $cells buffers"
    return $delayed
}
