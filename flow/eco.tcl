source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl

open_timed_stage 11_routed
set block [ord::get_db_block]

proc worst {kind} {
    set slack 1e9
    foreach corner $::corners {
        set slack [expr {min($slack, [sta::worst_slack $kind -scene $corner])}]
    }
    return $slack
}

proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

extract_stage 11_routed
set setup [worst -max]
set hold [worst -min]
set misses [limit_misses]
utl::report [format "eco: routed design has worst setup slack %.3f ns, worst hold slack %.3f ns and %d pins over a slew, load or fanout limit" $setup $hold $misses]

# hold is padded to the ECO margin, since sign-off reads hold a few ps apart from the flow
if {$setup >= 0 && $hold >= $eco_hold_margin && $misses == 0} {
    utl::report "eco: nothing to fix, the routed design is kept as it is"
    foreach suffix [concat {{}} [lmap corner $corners {string cat . $corner}]] {
        file copy -force $build/11_routed$suffix.spef $build/12_eco$suffix.spef
    }
} else {
    # cells, masters and nets as routed
    set before [dict create]
    set nets_of [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set before [$inst getName] [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial]} {
                dict lappend nets_of [$inst getName] [$net getName]
            }
        }
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
    set_power_domains

    # unchanged cells are locked, so that only new and resized cells move
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] == "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] == "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # wires of every net whose pins changed or moved, removed cells included
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name nets} $nets_of {
        if {[$block findInst $name] == "NULL"} {
            foreach net $nets {
                dict set touched $net 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net != "NULL" && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "eco: [llength $changed] cells new or resized, [dict size $touched] nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
    filler_placement $fill_cells
    set_power_domains
    check_placement -verbose

    extract_stage 12_eco
    utl::report [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns and %d pins over a limit after the round" [worst -max] [worst -min] [limit_misses]]
}

save_stage 12_eco
write_verilog $build/12_eco.v
