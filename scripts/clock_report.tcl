# insertion delay and skew of each clock tree, and the spread of the registers on port paths, at one corner
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/clocks.tcl
source $flow_dir/scan_common.tcl

set corner $::env(CLOCK_CORNER)
set stage $::env(CHECK_STAGE)
set limit $::env(PORT_SPREAD_LIMIT)
set balance_limit $::env(TREE_BALANCE_LIMIT)
read_corner_libraries $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set block [ord::get_db_block]

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    foreach value $values {
        set worst [expr {max($worst, abs($value - $mean))}]
    }
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst]
}

# registers whose data input a port reaches, or whose output reaches a port, through combinational cells
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] != "NULL"}]
}

proc registers_after {net depth found} {
    upvar $found registers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] in {D SCD}} {
                dict set registers [$inst getName] $inst
            }
        } elseif {![[$inst getMaster] isBlock] && $depth < 40} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                    registers_after [$output getNet] [expr {$depth + 1}] registers
                }
            }
        }
    }
}

proc registers_before {net depth found} {
    upvar $found registers
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        dict set registers [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock] && $depth < 40} {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] != "NULL"} {
                registers_before [$input getNet] [expr {$depth + 1}] registers
            }
        }
    }
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_cfg}} {
        continue
    }
    if {[$bterm getIoType] == "INPUT"} {
        registers_after $net 0 port_registers
    } else {
        registers_before $net 0 port_registers
    }
}

set report [open $build/reports/clocks_$corner.txt w]
puts $report "clocks at $corner on $stage, parasitics $parasitics"

# trees by root
# trees by root, each against the datapath tree's mean insertion delay
set gate [$block findInst $root_gate]
set trees [list datapath [[$gate findITerm GCLK] getNet] clk_core_ao [$block findNet clk_core_ao] clk_cfg [[$block findBTerm clk_cfg] getNet]]
set over 0
puts $report [format "%-12s %9s %9s %9s %9s %9s %9s" tree registers mean_ns min_ns max_ns skew_ns off_ns]
foreach {tree net} $trees {
    if {$net == "NULL"} {
        utl::error FLW 40 "no net for the $tree tree"
    }
    set registers [register_sinks $net]
    lassign [spread [lmap iterm $registers {clock_arrival $iterm $corner}]] mean low high
    if {$tree == "datapath"} {
        set target $mean
    }
    set off [expr {$mean - $target}]
    puts $report [format "%-12s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $tree [llength $registers] $mean $low $high [expr {$high - $low}] $off]
    if {abs($off) > $balance_limit} {
        incr over
    }
}

# port registers of each clock against the mean of all its registers, from which the port budgets count
puts $report [format "%-12s %9s %9s %9s %9s %9s" clock port_regs all_mean port_mean spread_ns worst_ns]
foreach clock {clk_core clk_cfg} {
    set all {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [clock_source [$inst findITerm CLK]] == $clock} {
            lappend all [clock_arrival [$inst findITerm CLK] $corner]
        }
    }
    set ports {}
    set worst_name ""
    lassign [spread $all] all_mean
    set worst 0.0
    dict for {name inst} $port_registers {
        if {[clock_source [$inst findITerm CLK]] != $clock} {
            continue
        }
        set arrival [clock_arrival [$inst findITerm CLK] $corner]
        lappend ports $arrival
        if {abs($arrival - $all_mean) > $worst} {
            set worst [expr {abs($arrival - $all_mean)}]
            set worst_name $name
        }
    }
    lassign [spread $ports] port_mean - - port_spread
    puts $report [format "%-12s %9d %9.3f %9.3f %9.3f %9.3f %s" $clock [llength $ports] $all_mean $port_mean $port_spread $worst $worst_name]
    if {$worst > $limit || $port_spread > $limit} {
        incr over
    }
}
close $report
puts [read [open $build/reports/clocks_$corner.txt]]
if {$over > 0} {
    puts "clocks: $over trees off the datapath tree by over $balance_limit ns, or clocks with port registers over $limit ns from their mean, at $corner"
    exit 1
}
