source [file dirname [info script]]/common.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_common.tcl

open_stage 5_global
set block [ord::get_db_block]

# flip-flops by clock and domain
set classes [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    set domain [expr {[group_name $inst] == "PD" ? "PD" : "AO"}]
    dict lappend classes $clock/$domain $inst
}
dict for {class members} $classes {
    utl::report "scan: [llength $members] flip-flops on $class"
}
set plan [dict create clk_core/PD $scan_pd_chains clk_core/AO $scan_ao_core_chains clk_cfg/AO $scan_cfg_chains]
dict for {class members} $classes {
    if {![dict exists $plan $class]} {
        utl::error FLW 20 "no chain is planned for the [llength $members] flip-flops on $class"
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# order by location: slabs across the longer side of the class's area, each walked up one half and down
# the other in bands, so that a chain starts and ends near the south edge, where its ports are
proc order_chains {members count} {
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [location $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$wide ? 0 : 1}]
    set along [expr {1 - $across}]
    set keyed {}
    foreach inst $members {
        lappend keyed [list [lindex [location $inst] $across] $inst]
    }
    set sorted [lsort -real -index 0 $keyed]
    set total [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set slab [lrange $sorted $first $last]
        set half [expr {[llength $slab] / 2}]
        set ordered {}
        foreach part [list [lrange $slab 0 [expr {$half - 1}]] [lrange $slab $half end]] direction {1 -1} {
            set keyed {}
            foreach item $part {
                set inst [lindex $item 1]
                set point [location $inst]
                set band [expr {$direction * int([lindex $point $along] / $::scan_band)}]
                set side [lindex $point $across]
                if {$band % 2} {
                    set side [expr {-$side}]
                }
                lappend keyed [list $band $side $inst]
            }
            foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
                lappend ordered [lindex $item 2]
            }
        }
        lappend chains $ordered
    }
    return $chains
}

# the scan output port takes the chain where the text ties it low, in front of its clamp or buffer
proc tied_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
            continue
        }
        set source [[$iterm getNet] getFirstOutput]
        if {$source != "NULL" && [is_tie [$source getInst]]} {
            return $iterm
        }
    }
    set input [$inst findITerm A]
    if {$input != "NULL" && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        return [tied_pin [$input getNet]]
    }
    return ""
}

# A datapath chain ends on the data input of its bit of the scan-out clamp, where the text ties it
# low, so that no datapath net reaches a port unclamped.
proc datapath_chain_end {number} {
    set clamp [[ord::get_db_block] findInst "$::scan_out_clamp.g_bit\\\[$number\\\].u_cell"]
    if {$clamp == "NULL"} {
        utl::error FLW 22 "no clamp $::scan_out_clamp.g_bit\[$number\].u_cell for datapath chain $number"
    }
    set pin [$clamp findITerm A]
    set source [[$pin getNet] getFirstOutput]
    if {$source == "NULL" || ![is_tie [$source getInst]]} {
        return ""
    }
    return $pin
}

set report [open $build/reports/scan_chains.txt w]
puts $report "chain\tclass\tlength\tfirst\tlast"
dict for {class members} $classes {
    set numbers [dict get $plan $class]
    set chains [order_chains $members [llength $numbers]]
    foreach number $numbers chain $chains {
        # end on a flip-flop that may end a chain
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [is_first_stage [lindex $chain $end]]} {
            incr end -1
        }
        set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]

        set input [$block findBTerm "scan_in\[$number\]"]
        set net [$input getNet]
        if {$net == "NULL"} {
            set net [odb::dbNet_create $block "scan_in_net\[$number\]"]
            $input connect $net
        }
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }
        if {$number in $scan_pd_chains} {
            set pin [datapath_chain_end $number]
        } else {
            set pin [tied_pin [[$block findBTerm "scan_out\[$number\]"] getNet]]
        }
        if {$pin == ""} {
            utl::error FLW 21 "scan_out\[$number\] has no tied input to take the chain"
        }
        $pin connect $net
        puts $report "$number\t$class\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    }
}
close $report

# ties that lost all their loads
foreach inst [$block getInsts] {
    if {[is_tie $inst]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        if {$net != "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# scan ports next to the ends of their chains
place_ports

save_stage 6_stitch
