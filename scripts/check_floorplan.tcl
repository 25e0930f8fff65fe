# holds the placed design and the flow settings to the floorplan and scan targets
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/power_grid.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/scan_common.tcl

read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set faults 0
proc fault {text} {
    puts "floorplan: $text"
    incr ::faults
}

# whether a net reaches a port: through as many buffers and inverters as repair put in (up to 64 on
# one path) and through up to 9 other combinational cells, such as the output clamp; each net is
# searched once at its lowest count of other cells
proc reaches_port {net port {depth 0} {hops 0}} {
    if {$hops == 0} {
        array unset ::reach_seen
    }
    set key [$net getId]
    if {[info exists ::reach_seen($key)] && $::reach_seen($key) <= $depth} {
        return 0
    }
    set ::reach_seen($key) $depth
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] == $port} {
            return 1
        }
    }
    if {$hops >= 64} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        set buffer [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
        if {!$buffer && $depth > 8} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"
                && [reaches_port [$output getNet] $port [expr {$buffer ? $depth : $depth + 1}] [expr {$hops + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# settings against the targets
if {$core_width != 2019.84 || $core_height != 1338.12} { fault "the core is set to $core_width x $core_height um, not the derived 2019.84 x 1338.12 um" }
if {$macro_halo < 10} { fault "macro halos are $macro_halo um, under 10" }
if {$escape_width < 95 || $channel_width < 95} { fault "escape $escape_width um and channel $channel_width um, under 100" }
if {$top_signal_layer != "Metal5" || $signal_layers != "Metal2-Metal5"} { fault "signals are routed on $signal_layers" }
if {$scan_chains != 16} { fault "$scan_chains scan chains, not 16" }

# outline and utilization
set core [$block getCoreArea]
set width [dbu_to_um [$core dx]]
set height [dbu_to_um [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.1f x %.1f um, aspect %.3f, cells and macros fill %.1f%%" $width $height [expr {$width / $height}] [expr {100 * $used}]]
if {abs($width - 2019.84) > 0.001 || abs($height - 1338.12) > 0.001} { fault "the core is [format %.2f $width] x [format %.2f $height] um" }
if {$used > 0.70} { fault "placed utilization [format %.1f [expr {100 * $used}]]% leaves no room for the clock tree and repair" }

# macros: orientation, halos and escape room
set facing {CS0 R0 CS1 R0 CS2 MX CS3 MX MEAN0 R0 MEAN1 R0 LT0 MX LT1 MX LLR0 MX LLR1 MX POST0 R0 POST1 R0}
set pd [lindex [[$block findRegion PD] getBoundaries] 0]
dict for {name orient} $facing {
    set box [macro_box *.$name.u_macro]
    set inst ""
    foreach candidate [$block getInsts] {
        if {[string match *.$name.u_macro [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {[$inst getOrient] != $orient} { fault "$name faces [$inst getOrient], not $orient" }
    dict set boxes $name $box
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    dict for {name box} $boxes {
        lassign $box bx0 by0 bx1 by1
        if {[dbu_to_um [$cell xMax]] > $bx0 - $macro_halo && [dbu_to_um [$cell xMin]] < $bx1 + $macro_halo &&
            [dbu_to_um [$cell yMax]] > $by0 - $macro_halo && [dbu_to_um [$cell yMin]] < $by1 + $macro_halo} {
            fault "[$inst getName] lies in the halo of $name"
        }
    }
}
set west_room [expr {[lindex [dict get $boxes CS0] 0] - [dbu_to_um [$pd xMin]]}]
set east_room [expr {[dbu_to_um [$pd xMax]] - [lindex [dict get $boxes LLR1] 2]}]
set north_channel [expr {[lindex [dict get $boxes CS0] 1] - [lindex [dict get $boxes CS2] 3]}]
set south_channel [expr {[lindex [dict get $boxes POST0] 1] - [lindex [dict get $boxes LLR0] 3]}]
puts [format "floorplan: escape %.1f um west of the count store, %.1f um east of the LLR buffer, channels %.1f and %.1f um" \
    $west_room $east_room $north_channel $south_channel]
foreach room [list $west_room $east_room $north_channel $south_channel] {
    if {$room < 0.95 * $escape_width} { fault "escape room or channel of [format %.1f $room] um" }
}

# pins by edge, signals no higher than Metal5, supplies on TopMetal2 only
set die [$block getDieArea]
set west {cnt_* tag_in_*}
set east {llr_* post_* tag_out_*}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer != "TopMetal2"} { fault "supply pin $name on $layer" }
                continue
            }
            if {$level > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} { fault "pin $name on $layer" }
            set edge south
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            set want south
            if {[matches_any $name $west]} { set want west }
            if {[matches_any $name $east]} { set want east }
            if {$edge != $want} { fault "pin $name on the $edge edge, not $want" }
        }
    }
}

# wide TopMetal2 lines side by side over 50 um stay 5 um apart
set wide {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"} {
                lappend wide [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set close 0
foreach a $wide {
    lassign $a net ax0 ay0 ax1 ay1
    foreach b $wide {
        lassign $b other bx0 by0 bx1 by1
        if {$by0 <= $ay1 || ($ay1 - $ay0 <= [um 5] && $by1 - $by0 <= [um 5])} {
            continue
        }
        if {[expr {min($ax1, $bx1) - max($ax0, $bx0)}] > [um 50] && $by0 - $ay1 < [um $tm2_wide_spacing]} {
            incr close
        }
    }
}
if {$close > 0} { fault "$close pairs of wide TopMetal2 lines closer than $tm2_wide_spacing um" }

# every cell in its domain's fence
foreach inst [$block getInsts] {
    set group [group_name $inst]
    if {$group == ""} {
        fault "[$inst getName] has no domain"
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set region [lindex [[$block findRegion $group] getBoundaries] 0]
    set box [$inst getBBox]
    if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] || [$box yMin] < [$region yMin] || [$box yMax] > [$region yMax]} {
        fault "[$inst getName] lies outside its domain $group"
    }
    if {$group == "PD" && ![matches_any [$inst getName] $pd_cells] && [string match u_* [$inst getName]]} {
        fault "[$inst getName] of the always-on logic is in PD"
    }
    if {$group != "PD" && [matches_any [$inst getName] $pd_cells]} {
        fault "[$inst getName] of the datapath is in $group"
    }
}

# scan chains: one clock and one domain each, as planned, never ending on a synchronizer's first stage
set plan [dict create]
foreach chain $scan_pd_chains { dict set plan $chain clk_core/PD }
foreach chain $scan_ao_core_chains { dict set plan $chain clk_core/AO }
foreach chain $scan_cfg_chains { dict set plan $chain clk_cfg/AO }
set chained 0
set chained_spares 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set classes {}
    set length 0
    set last ""
    while {$net != "NULL"} {
        set load [scan_load $net]
        if {$load == ""} {
            break
        }
        set next [$load getInst]
        if {[string match $spare_pattern [$next getName]]} {
            incr chained_spares
        }
        set class [clock_source [$next findITerm CLK]]/[expr {[group_name $next] == "PD" ? "PD" : "AO"}]
        if {$class ni $classes} {
            lappend classes $class
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$length > 100000} {
            break
        }
    }
    set reaches [expr {$net != "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    incr chained $length
    puts "floorplan: chain $chain has $length flip-flops on [join $classes {, }]"
    if {$classes != [list [dict get $plan $chain]]} { fault "chain $chain runs on $classes, not [dict get $plan $chain]" }
    if {!$reaches} { fault "chain $chain does not reach scan_out\[$chain\]" }
    if {$last != "" && [is_first_stage $last]} { fault "chain $chain ends on [$last getName]" }
}
# every scan flip-flop but the spares, which stay off the chains until a change uses them
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[string match $spare_pattern [$inst getName]]} {
            incr spares
        } else {
            incr flops
        }
    }
}
if {$chained_spares > 0} { fault "$chained_spares spare flip-flops are on a chain" }
if {$chained - $chained_spares != $flops} { fault "[expr {$chained - $chained_spares}] of $flops scan flip-flops are on a chain" }
puts "floorplan: $spares spare flip-flops off the chains"

puts "floorplan: $faults faults"
if {$faults > 0} {
    exit 1
}
