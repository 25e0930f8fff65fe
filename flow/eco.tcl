source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/clocks.tcl
source $flow_dir/decaps.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl
source $flow_dir/useful_skew.tcl

open_timed_stage 11_routed
phase_margins
set block [ord::get_db_block]

proc worst {kind} {
    set slack 1e9
    foreach corner $::corners {
        set slack [expr {min($slack, [sta::worst_slack $kind -scene $corner])}]
    }
    return $slack
}

# Paths that the setup repair leaves under the round's margin at slow have their weakest inverters and
# buffers sized up in place to drive 4, which keeps the logic and the domains as they are. The repair
# had left the clamp enable's last inverter (drive 1, four clamps) and the buffer before it on the LLR
# outputs' paths from the clamp register, 0.07 ns short of the phase window's lag at 125 MHz.
proc size_weak_cells {margin} {
    set block [ord::get_db_block]
    set sized {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -scene slow] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell == "" || [get_property $pin direction] != "output"} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst == "NULL" || [lsearch -exact $sized $inst] >= 0 || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
                continue
            }
            if {[regexp {^sg13g2_(inv|buf)_(1|2)$} [[$inst getMaster] getName] -> kind]} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
                lappend sized $inst
            }
        }
    }
    utl::report "eco: [llength $sized] inverters and buffers on paths under the margin sized up"
    return [llength $sized]
}

proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

extract_stage 11_routed
set setup [worst -max]
set hold [worst -min]
set misses [limit_misses]
utl::report [format "eco: routed design has worst setup slack %.3f ns, worst hold slack %.3f ns and %d pins over a slew, load or fanout limit" $setup $hold $misses]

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

# The always-on trees were balanced on the placement's estimates, which read the datapath tree's long
# gated branches slower than extraction does. On the extracted routes each always-on tree is moved
# toward the datapath tree's mean: a buffer that drives only the tree's root is bypassed while that
# brings the tree closer at both corners, or a delay buffer is added in front of the root.
proc tree_gaps {registers datapath} {
    set gaps {}
    foreach corner $::corners {
        lappend gaps [expr {[mean_arrival $registers $corner] - [mean_arrival $datapath $corner]}]
    }
    return $gaps
}

proc worst_gap {gaps} {
    return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

set rebalanced_nets {}
set datapath_registers [register_sinks [[[$block findInst $root_gate] findITerm GCLK] getNet]]
proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set cfg_root [first_load [[$block findBTerm clk_cfg] getNet]]
while {[string match clk_cfg_delay_* [$cfg_root getName]]} {
    set cfg_root [first_load [[$cfg_root findITerm X] getNet]]
}
set rebalanced 0
foreach {tree root_name} [list clk_core_ao clk_core_ao_root clk_cfg [$cfg_root getName]] {
    set root [[$block findInst $root_name] findITerm A]
    set registers [register_sinks [[[$block findInst $root_name] findITerm X] getNet]]
    set gaps [tree_gaps $registers $datapath_registers]
    set start $gaps
    set bypassed 0
    set added 0
    for {set step 0} {$step < $balance_rounds} {incr step} {
        set net [$root getNet]
        if {[lindex $gaps 0] > 0} {
            set driver [$net getFirstOutput]
            if {$driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] != 2} {
                break
            }
            set upstream [[[$driver getInst] findITerm A] getNet]
            $root connect $upstream
            set trial [tree_gaps $registers $datapath_registers]
            if {[worst_gap $trial] >= [worst_gap $gaps]} {
                $root connect $net
                break
            }
            lappend rebalanced_nets [$upstream getName]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr bypassed
        } else {
            set buffer [add_delay $root ${tree}_routed_delay_$added]
            set trial [tree_gaps $registers $datapath_registers]
            if {[worst_gap $trial] >= [worst_gap $gaps]} {
                remove_delay $buffer
                break
            }
            set root [$buffer findITerm A]
            incr added
        }
        set gaps $trial
    }
    incr rebalanced [expr {$bypassed + $added}]
    utl::report [format "eco: %s tree from %s to %s ns off the datapath tree at slow and fast, %d buffers bypassed and %d added" $tree \
        [join [lmap gap $start {format %+.3f $gap}] /] [join [lmap gap $gaps {format %+.3f $gap}] /] $bypassed $added]
}

# hold is padded to the ECO margin, since sign-off reads hold a few ps apart from the flow
if {$rebalanced == 0 && $setup >= $skew_setup_target && $hold >= $eco_hold_margin && $misses == 0} {
    utl::report "eco: nothing to fix, the routed design is kept as it is"
    foreach suffix [concat {{}} [lmap corner $corners {string cat . $corner}]] {
        file copy -force $build/11_routed$suffix.spef $build/12_eco$suffix.spef
    }
} else {
    set routed_decaps [count_decaps]

    # the revision cells' wiring goes out while the round places and routes, and comes back after it
    erase_revision_wires

    # only the fill goes; the decoupling cells stay where they are
    foreach inst [$block getInsts] {
        if {[string match $fill_pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    # Every placed cell is locked while the round repairs, since at high effort the repair had moved
    # 227 placed cells of the routed layout, registers by up to 330 um. Only new and resized cells
    # move in the legalization after it.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    delay_late_captures $skew_setup_target
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    if {[size_weak_cells $eco_setup_margin] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
    set_power_domains

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]} {
            continue
        }
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
            lappend changed $inst
            if {[$inst getPlacementStatus] == "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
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
    foreach name $rebalanced_nets {
        dict set touched $name 1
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

    # The decoupling cells stood FIRM through the round, and new cells took the sites kept free beside
    # them. This step holds them to the routed stage's count in each domain, so that the final layout
    # has every one of them; where the round freed longer stretches, no new ones are added.
    set after_decaps [count_decaps]
    if {$after_decaps != $routed_decaps} {
        utl::error FLW 75 "eco: decoupling cells by domain were [join $routed_decaps { }] when routed, now [join $after_decaps { }]"
    }
    utl::report "eco: decoupling cells by domain [join $after_decaps { }], as routed"

    guard_revision_metal
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
    release_revision_metal
    place_filler
    draw_revision_wires

    extract_stage 12_eco
    utl::report [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns and %d pins over a limit after the round" [worst -max] [worst -min] [limit_misses]]
}

save_stage 12_eco
write_verilog $build/12_eco.v
