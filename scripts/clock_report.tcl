# insertion delay and skew of each clock tree at one corner, and the balance of the trees
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/clocks.tcl

set corner $::env(CLOCK_CORNER)
set stage $::env(CHECK_STAGE)
set balance_limit $::env(TREE_BALANCE_LIMIT)
read_corner_libraries $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_stage_parasitics $stage
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set block [ord::get_db_block]

set report [open $build/reports/clocks_$corner.txt w]
puts $report "clocks at $corner on $stage, parasitics $parasitics"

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
    if {[llength $registers] == 0} {
        utl::error FLW 41 "no registers on the $tree tree"
    }
    set arrivals [lmap iterm $registers {clock_arrival $iterm $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$tree == "datapath"} {
        set target $mean
    }
    set off [expr {$mean - $target}]
    puts $report [format "%-12s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $tree [llength $registers] $mean $low $high [expr {$high - $low}] $off]
    if {abs($off) > $balance_limit} {
        incr over
    }
}
if {$over > 0} {
    puts $report "clocks: $over trees off the datapath tree by over $balance_limit ns at $corner"
} else {
    puts $report "clocks: every tree within $balance_limit ns of the datapath tree at $corner"
}
close $report
puts [read [open $build/reports/clocks_$corner.txt]]
exit [expr {$over > 0}]
