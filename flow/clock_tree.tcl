source [file dirname [info script]]/common.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/clocks.tcl
source $flow_dir/spares.tcl

read_corner_libraries
read_db $build/7_placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

proc port_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The root gate stands just inside the datapath's fence above the clock port, so that the datapath
# tree starts where the clock comes in; a gate amid its sinks needed a long feed from the port.
set gate [$block findInst $root_gate]
set pd_net [[$gate findITerm GCLK] getNet]
lassign [port_center clk_core] port_x port_y
$gate setLocation $port_x [[lindex [[$block findRegion PD] getBoundaries] 0] yMin]

# Bank gates are cloned where their registers spread. The registers are halved across their longer
# side until a group spans at most gate_group_span or holds fewer than twice the least bank, and each
# group gets a copy of the gate at its centre, on the same clock, enable and test enable. A gate whose
# registers spread over half the die once took 1 ns of tree below it.
proc split_group {iterms} {
    if {[llength $iterms] < 2 * $::gate_least_registers} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= [um $::gate_group_span]} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [split_group $low] [split_group $high]]
}

proc centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set bank_gates {}
foreach inst [$block getInsts] {
    if {$inst != $gate && [string match $clock_gate_cells [[$inst getMaster] getName]]} {
        lappend bank_gates $inst
    }
}
set clones 0
foreach inst $bank_gates {
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set groups [split_group $loads]
    set count 0
    foreach members $groups {
        if {$count == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$count"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_clone_$count"]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $members {
                $iterm connect $copy_net
            }
            if {[$inst getGroup] != "NULL"} {
                [$inst getGroup] addInst $copy
            }
            incr clones
        }
        lassign [centre $members] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr count
    }
}
utl::report "clock gates: [llength $bank_gates] bank gates, $clones clones where their registers spread"
detailed_placement

# Each spare flip-flop is a sink of an ungated root while the trees are built: of the datapath tree in
# the switched domain, and of clk_core and clk_cfg in the strip. Tied again afterwards, it leaves a
# leaf with at most 7 loads beside it, which a later change can join it to without a new buffer.
hang_spare_flops $pd_net [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_cfg] getNet]

# The always-on sinks of clk_core get a root of their own beside the port, so that the datapath tree
# behind its gate and the always-on tree are built apart, each with its buffers in its own domain.
set core_net [[$block findBTerm clk_core] getNet]
set ao_net [odb::dbNet_create $block clk_core_ao]
set ao_root [odb::dbInst_create $block [[ord::get_db] findMaster $ao_root_buffer] clk_core_ao_root]
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $gate} {
        $iterm connect $ao_net
    }
}
[$ao_root findITerm A] connect $core_net
[$ao_root findITerm X] connect $ao_net
$ao_root setLocation $port_x [expr {$port_y + [um 10]}]
$ao_root setPlacementStatus PLACED
[domain_group AO_SOUTH] addInst $ao_root

# Nets of thousands of loads other than clocks, such as the datapath reset, had trees by location from
# the placement, which have since grown chains of repair buffers. They are built anew with the clock
# trees. A net that starts at a buffer, such as the datapath's scan enable, keeps its tree.
set wide_nets {}
set wide_buffers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks [tree_sinks $net]
    if {[llength $sinks] < $tree_least_loads || [lsearch -exact [lmap iterm $sinks {is_register_pin $iterm}] 1] >= 0} {
        continue
    }
    set buffers [tree_buffers $net]
    if {[lindex $buffers 0] == "inverted"} {
        utl::warn FLW 32 "[$net getName] has inverters in its tree and keeps it"
        continue
    }
    utl::report "trees: [$net getName] with [llength $sinks] loads loses [llength $buffers] buffers and is built anew"
    lappend wide_nets [$net getName]
    lappend wide_buffers {*}$buffers
}
# cells held at the domain border are freed while the nets' buffers go and their inputs move to
# the trees; a held load had kept a repair buffer of 63 loads on the datapath reset
set held {}
foreach name $wide_nets {
    foreach iterm [tree_sinks [$block findNet $name]] {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend held [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
    }
}
if {[llength $wide_buffers] > 0} {
    remove_buffers {*}$wide_buffers
}

# Clock trees from the clocks' own roots. The tree builder then takes each clock gate's branch as a
# sink with the branch's insertion delay, and hangs the gate that much higher in the tree. Given the
# nets by name, it built each gated branch apart, and the gated registers came 0.35 to 0.9 ns late.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -sink_clustering_max_diameter $clock_cluster_span
tie_spare_flops

# the wide nets
if {[llength $wide_nets] > 0} {
    clock_tree_synthesis -clk_nets $wide_nets \
        -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
}
foreach inst $held {
    $inst setDoNotTouch 1
}

# repair keeps off the nets of the rebuilt trees, which it would otherwise lengthen with chains
foreach name $wide_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach buffer [tree_buffers $net] {
        [[[$block findInst $buffer] findITerm X] getNet] setDoNotTouch 1
    }
}
set_propagated_clock [all_clocks]
set_power_domains
detailed_placement

# The datapath reset is launched early. Its synchronizer's last stage drives a tree of about 1.8 ns
# at slow to every datapath register, and the registers that it clears drive their loads through their
# clear arcs, which the constraints time as data. Clocked at the end of the always-on tree, the stage
# launched those paths 1.8 ns after the root, and they were the five worst of the layout at 8.0 ns.
# It takes its clock from the port net instead, so that its launch stands ahead of the registers that
# its tree reaches, as a clock tree's root stands ahead of its leaves.
set early_net $core_net
foreach pattern $early_clock_registers {
    set found 0
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock != "NULL" && [string match $pattern [$inst getName]]} {
            utl::report "clock tree: [$inst getName] moves from [[$clock getNet] getName] to [$early_net getName]"
            $clock connect $early_net
            incr found
        }
    }
    if {$found != 1} {
        utl::error FLW 33 "$pattern names $found registers, not one"
    }
}

# the clock port's net stays short: its loads besides the root gate stand beside the port
set port_loads 0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst != $gate} {
        $inst setLocation [expr {$port_x + [um 3] * $port_loads}] [expr {$port_y + [um 20]}]
        incr port_loads
    }
}

# The early register and the root gate take their edge from the port's net itself, so the tree's
# buffer on that net keeps a small input. At high effort the builder had put a sg13g2_buf_16 there,
# and the early register's clock pin saw 159 ps of slew at typical, over sign-off's 150.
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $port_net_buffer]
        $inst setDoNotTouch 1
        utl::report "clock tree: [$inst getName] on the port's net is a $port_net_buffer"
    }
}
set_power_domains
detailed_placement
estimate_parasitics -placement

# balance: a chain of buffers in front of each always-on root, grown one buffer at a time while it
# brings the tree's mean insertion delay closer to that of the datapath tree at both corners
proc mismatch {registers targets} {
    set worst 0.0
    foreach corner $::corners {
        set gap [expr {abs([dict get $targets $corner] - [mean_arrival $registers $corner])}]
        set worst [expr {max($worst, $gap)}]
    }
    return $worst
}

estimate_parasitics -placement
set pd_registers [register_sinks $pd_net]
set targets [dict create]
foreach corner $corners {
    dict set targets $corner [mean_arrival $pd_registers $corner]
    utl::report [format "clock balance: datapath tree at %s, %d registers, mean %.3f ns" $corner [llength $pd_registers] [dict get $targets $corner]]
}

set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_roots {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend cfg_roots $iterm
    }
}
if {[llength $cfg_roots] != 1} {
    utl::error FLW 31 "clk_cfg has [llength $cfg_roots] roots, not one"
}
foreach {tree root net} [list clk_core_ao [$ao_root findITerm A] $ao_net clk_cfg [lindex $cfg_roots 0] $cfg_net] {
    set registers [register_sinks $net]
    set best [mismatch $registers $targets]
    set count 0
    for {set step 0} {$step < $balance_rounds} {incr step} {
        set buffer [add_delay $root ${tree}_delay_$count]
        estimate_parasitics -placement
        set gap [mismatch $registers $targets]
        if {$gap >= $best} {
            remove_delay $buffer
            estimate_parasitics -placement
            break
        }
        set best $gap
        set root [$buffer findITerm A]
        incr count
    }
    utl::report [format "clock balance: %s gets %d delay buffers, worst mismatch %.3f ns" $tree $count $best]
}

# The datapath reset's tree, launched from the port's net, is shorter at fast than the datapath tree
# that clocks its registers, so their removal checks missed there. Hold repair then padded the tree's
# root with delay cells, which take about three times as long at slow as at fast, and every path
# through the registers' clear arcs carried them (1.2 ns at slow for 0.3 ns at fast). A chain of
# buffers at the tree's root brings the removal checks at fast to the repair's margin instead.
proc reset_removal {net} {
    set paths [find_timing_paths -path_delay min -through [get_nets [$net getName]] -scene fast]
    if {[llength $paths] == 0} {
        utl::error FLW 34 "no removal check through [$net getName]"
    }
    return [get_property [lindex $paths 0] slack]
}

# the wide net that the early register reaches through a few buffers and the test mux
set reset_net ""
set front {}
foreach pattern $early_clock_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm Q] != "NULL"} {
            lappend front [[$inst findITerm Q] getNet]
        }
    }
}
for {set level 0} {$level < 6 && $reset_net == "" && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] isBlock] || [is_register_pin $iterm]} {
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                    if {[[$output getNet] getName] in $wide_nets} {
                        set reset_net [$output getNet]
                    }
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
if {$reset_net == ""} {
    utl::error FLW 35 "no tree of the wide nets starts at the early registers"
}
set root ""
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root $iterm
    }
}
set best [reset_removal $reset_net]
set start $best
set count 0
$reset_net setDoNotTouch 0
while {$best < $hold_margin && $count < $balance_rounds} {
    set buffer [add_delay $root reset_delay_$count]
    estimate_parasitics -placement
    set slack [reset_removal $reset_net]
    if {$slack <= $best} {
        remove_delay $buffer
        estimate_parasitics -placement
        break
    }
    set best $slack
    set root [$buffer findITerm A]
    incr count
}
$reset_net setDoNotTouch 1
for {set index 0} {$index < $count} {incr index} {
    [$block findNet reset_delay_${index}_net] setDoNotTouch 1
}
utl::report [format "clock balance: %s gets %d delay buffers, removal at fast from %.3f to %.3f ns" [$reset_net getName] $count $start $best]

set_power_domains
detailed_placement
estimate_parasitics -placement

# insertion delay and skew of each tree
foreach {tree net} [list datapath $pd_net clk_core_ao $ao_net clk_cfg $cfg_net] {
    set registers [register_sinks $net]
    foreach corner $corners {
        set arrivals [lmap iterm $registers {clock_arrival $iterm $corner}]
        utl::report [format "clock tree: %s at %s, %d registers, mean %.3f ns, from %.3f to %.3f ns" $tree $corner \
            [llength $registers] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
foreach inst [$block getInsts] {
    if {$inst == $gate || ![string match *slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set registers [register_sinks [[$inst findITerm GCLK] getNet]]
    set line [format "clock gate: %s, %d registers" [$inst getName] [llength $registers]]
    foreach corner $corners {
        append line [format ", at %s pin %.3f ns and registers %.3f ns" $corner \
            [clock_arrival [$inst findITerm CLK] $corner] [mean_arrival $registers $corner]]
    }
    utl::report $line
}
report_worst_slack -max
report_worst_slack -min

save_stage 8_cts
