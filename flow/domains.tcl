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

# A cell that the flow added takes its domain from the netlist cells around it, through any other
# added cells. Anything that a switched cell drives stays switched, since the netlist leads every
# datapath output through a clamp. Otherwise any always-on load other than a clamp's data input keeps
# it always-on, so that no always-on cell hangs on the switched supply, and the rest are switched.
proc is_flow_cell {inst} {
    return [expr {![from_netlist [$inst getName]] && ![[$inst getMaster] isBlock]}]
}

# whether a switched cell drives the net, directly or through added cells
proc switched_source {net} {
    if {[dict exists $::source_memo $net]} {
        return [dict get $::source_memo $net]
    }
    dict set ::source_memo $net 0
    set driver [$net getFirstOutput]
    set switched 0
    if {$driver != "NULL"} {
        set inst [$driver getInst]
        if {![is_flow_cell $inst]} {
            set switched [expr {[group_name $inst] == "PD"}]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    if {[switched_source [$iterm getNet]]} {
                        set switched 1
                    }
                }
            }
        }
    }
    dict set ::source_memo $net $switched
    return $switched
}

# domains of the netlist loads and ports behind the net, through added cells, one vote each;
# a clamp's data input counts as a switched load
proc load_votes {net} {
    if {[dict exists $::load_memo $net]} {
        return [dict get $::load_memo $net]
    }
    dict set ::load_memo $net {}
    set votes [dict create]
    foreach bterm [$net getBTerms] {
        dict incr votes [port_group $bterm]
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set other [$load getInst]
        if {[is_flow_cell $other]} {
            foreach output [$other getITerms] {
                if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                    dict for {group count} [load_votes [$output getNet]] {
                        dict incr votes $group $count
                    }
                }
            }
        } elseif {[matches_any [$other getName] $::clamp_cells] && [[$load getMTerm] getName] != "B"} {
            dict incr votes PD
        } else {
            dict incr votes [group_name $other]
        }
    }
    dict set ::load_memo $net $votes
    return $votes
}

proc connected_group {inst} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[switched_source $net]} {
                return PD
            }
        } else {
            dict for {group count} [load_votes $net] {
                dict incr votes $group $count
            }
        }
    }
    set ao_votes [dict remove $votes PD]
    if {[dict size $ao_votes] > 0} {
        return [most_votes $ao_votes]
    }
    if {[dict exists $votes PD]} {
        return PD
    }
    return [region_at $inst]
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

# fill has no net to follow and takes the fence that it stands in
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
    set diodes {}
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
        if {[[$inst getMaster] isFiller]} {
            [domain_group [region_at $inst]] addInst $inst
            continue
        }
        if {[string match $::antenna_master [[$inst getMaster] getName]]} {
            lappend diodes $inst
            continue
        }
        lappend open $inst
    }
    set added [llength $open]
    set moved 0
    set ::source_memo [dict create]
    set ::load_memo [dict create]

    # A diode's well goes to its rail's supply, so one on an always-on net must stand on VDD_AO, else
    # it would feed the switched rail while VDD_PD is off. One on a switched net may stand on either
    # rail, since no rail is ever below that net, and it stays in the domain where the router put it,
    # beside the pin that it guards. Forcing such diodes into the switched domain had moved those of
    # the clamps' inputs away from their pins, and the router's loop then could end with a diode
    # outside its domain.
    foreach inst $diodes {
        set group [region_at $inst]
        if {$group == "PD" && ![switched_source [[$inst findITerm A] getNet]]} {
            set group AO_SOUTH
        }
        [domain_group $group] addInst $inst
    }
    foreach inst $open {
        set group [connected_group $inst]
        [domain_group $group] addInst $inst
        if {[dict exists $before $inst] && [dict get $before $inst] != $group} {
            incr moved
        }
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
        # held cells, such as spares, are freed while their supplies are joined
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type == "POWER"} {
                $iterm connect $supply
            } elseif {$type == "GROUND"} {
                $iterm connect $vss
            }
        }
        $inst setDoNotTouch $held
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

# The setup repair's buffering builds fanout trees from the inverters that it finds on a signal, and
# once chained an always-on inverter into a switched one to feed always-on loads. Inverters and
# buffers of the netlist that read the other domain's signals are therefore held as they are.
proc source_group {net} {
    set driver [$net getFirstOutput]
    while {$driver != "NULL" && [is_flow_cell [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        if {$input == "NULL" || [$input getNet] == "NULL"} {
            return ""
        }
        set driver [[$input getNet] getFirstOutput]
    }
    if {$driver == "NULL"} {
        return AO_SOUTH
    }
    return [group_name [$driver getInst]]
}

proc hold_border_cells {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flow_cell $inst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net == "NULL"} {
            continue
        }
        set source [source_group $net]
        set group [group_name $inst]
        if {$source != "" && ($source == "PD") != ($group == "PD")} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    utl::report "power domains: $held inverters and buffers at the border of the switched domain held"
}
