# power domains by hierarchy, and supplies by domain
set pd_cells {u_datapath.*}
set ao_west_cells {u_iso_cnt_ready*}
set ao_east_cells {u_iso_llr* u_iso_post_ready*}
set clamp_cells {u_iso_*}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc domain_group {name} {
    return [[ord::get_db_block] findGroup $name]
}

proc hierarchy_group {inst} {
    set name [$inst getName]
    if {[matches_any $name $::pd_cells]} {
        return PD
    }
    if {[matches_any $name $::ao_west_cells]} {
        return AO_WEST
    }
    if {[matches_any $name $::ao_east_cells]} {
        return AO_EAST
    }
    return AO_SOUTH
}

proc group_name {inst} {
    set group [$inst getGroup]
    if {$group == "NULL"} {
        return ""
    }
    return [$group getName]
}

# every port is on the always-on side, so a cell that drives one stands in the always-on fence at its edge
proc port_group {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getName] == "PD"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [$region getName]
            }
        }
    }
    return AO_SOUTH
}

# a cell that the flow added serves its loads: any always-on load other than a clamp keeps it always-on,
# so that no always-on cell hangs on the switched supply; a cell before clamps stays on the side of its driver
proc connected_group {inst} {
    set votes [dict create]
    set ao_votes [dict create]
    set clamp_votes [dict create]
    set driver_group ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver != "NULL"} {
                set driver_group [group_name [$driver getInst]]
            }
            continue
        }
        foreach bterm [$net getBTerms] {
            return [port_group $bterm]
        }
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {$other == $inst || ![$load isInputSignal]} {
                continue
            }
            set group [group_name $other]
            if {$group == ""} {
                return ""
            }
            if {[matches_any [$other getName] $::clamp_cells]} {
                dict incr clamp_votes $group
            } elseif {$group != "PD"} {
                dict incr ao_votes $group
            } else {
                dict incr votes $group
            }
        }
    }
    if {[dict size $ao_votes] > 0} {
        return [most_votes $ao_votes]
    }
    if {[dict size $votes] > 0} {
        return [most_votes $votes]
    }
    if {[dict size $clamp_votes] > 0 && $driver_group != "PD"} {
        return [most_votes $clamp_votes]
    }
    return $driver_group
}

proc most_votes {votes} {
    set best ""
    set most 0
    dict for {group count} $votes {
        if {$count > $most} {
            set best $group
            set most $count
        }
    }
    return $best
}

# Cells of the synthesized netlist carry their hierarchy in their names (synthesis names the loose
# cells of the top _N_). Every other cell was added by the flow, and repair moves such cells between
# nets and regions, so their domains are derived anew from their connections at every call.
proc from_netlist {name} {
    return [expr {[string first . $name] >= 0 || [regexp {^_[0-9]+_$} $name]}]
}

# fill and antenna diodes have no loads to follow and take the fence that they stand in
set antenna_master sg13g2_antennanp

proc region_at {inst} {
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$region getName]
            }
        }
    }
    return AO_SOUTH
}

proc set_power_domains {{from_hierarchy 0}} {
    set block [ord::get_db_block]
    set open {}
    set before [dict create]
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {[from_netlist [$inst getName]] || [[$inst getMaster] isBlock]} {
            if {$group == "NULL" || $from_hierarchy} {
                [domain_group [hierarchy_group $inst]] addInst $inst
            }
            continue
        }
        if {$group != "NULL"} {
            dict set before $inst [$group getName]
            $group removeInst $inst
        }
        if {[[$inst getMaster] isFiller] || [string match $::antenna_master [[$inst getMaster] getName]]} {
            [domain_group [region_at $inst]] addInst $inst
            continue
        }
        lappend open $inst
    }
    set added [llength $open]
    set moved 0
    while {[llength $open] > 0} {
        set left {}
        foreach inst $open {
            set group [connected_group $inst]
            if {$group == ""} {
                lappend left $inst
                continue
            }
            [domain_group $group] addInst $inst
            if {[dict exists $before $inst] && [dict get $before $inst] != $group} {
                incr moved
            }
        }
        if {[llength $left] == [llength $open]} {
            foreach inst $left {
                utl::warn FLW 1 "[$inst getName] has no domain by hierarchy or connection, so it goes to AO_SOUTH"
                [domain_group AO_SOUTH] addInst $inst
            }
            break
        }
        set open $left
    }

    # supplies
    set vdd_pd [$block findNet VDD_PD]
    set vdd_ao [$block findNet VDD_AO]
    set vss [$block findNet VSS]
    set counts [dict create PD 0 AO_SOUTH 0 AO_WEST 0 AO_EAST 0]
    foreach inst [$block getInsts] {
        set group [group_name $inst]
        dict incr counts $group
        set supply [expr {$group == "PD" ? $vdd_pd : $vdd_ao}]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type == "POWER"} {
                $iterm connect $supply
            } elseif {$type == "GROUND"} {
                $iterm connect $vss
            }
        }
    }
    utl::report "power domains: [dict get $counts PD] cells in PD, [dict get $counts AO_SOUTH] in the AO strip, [dict get $counts AO_WEST] in the AO west column, [dict get $counts AO_EAST] in the AO east column, $added added by the flow and placed by their connections, $moved of them in another domain than before"
    return $counts
}

# A net from the always-on side that also reaches switched cells gets a buffer of its own for those,
# placed among them, so that repair never builds one tree for both domains.
proc split_domain_nets {buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
            continue
        }
        set pd_loads {}
        set ao_loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clock 1
            }
            set inst [$iterm getInst]
            if {[group_name $inst] == "PD"} {
                lappend pd_loads $iterm
            } elseif {![matches_any [$inst getName] $::clamp_cells]} {
                incr ao_loads
            }
        }
        if {$clock || $ao_loads == 0 || [llength $pd_loads] == 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver != "NULL" && [group_name [$driver getInst]] == "PD"} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $pd_loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set feed [odb::dbNet_create $block "[$net getName]_pd"]
        set buffer [odb::dbInst_create $block $master "pd_split_$count"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $feed
        foreach iterm $pd_loads {
            $iterm connect $feed
        }
        $buffer setLocation [expr {$x / [llength $pd_loads]}] [expr {$y / [llength $pd_loads]}]
        $buffer setPlacementStatus PLACED
        [domain_group PD] addInst $buffer
        incr count
    }
    utl::report "power domains: $count nets split at the border of the switched domain"
}
