# deliberate test fault: a chain of balance buffers between one clock gate and its branch, so that the
# registers behind that gate are clocked about 0.5 ns late at slow, written back to the checkpoint that
# the clock check reads
source [file dirname [info script]]/../../flow/common.tcl
source $flow_dir/settings/clock_tree.tcl

set stage $::env(CHECK_STAGE)
set pattern $::env(CLOCK_FAULT_GATE)
set chain_length 6
read_db $build/$stage.odb
set block [ord::get_db_block]

# gate by pattern, never the root gate
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $name != $root_gate && [string match $pattern $name]} {
        lappend gates $name
    }
}
if {[llength $gates] == 0} {
    utl::error FLW 91 "no clock gate but the root gate matches $pattern"
}
set gate [$block findInst [lindex [lsort -dictionary $gates] 0]]
set branch [[$gate findITerm GCLK] getNet]
if {$branch == "NULL"} {
    utl::error FLW 92 "[$gate getName] drives no net"
}

# The parasitics are not extracted again. The branch net keeps its wire with the last buffer as its
# driver, and the nets of the chain are timed without wires.
lassign [$gate getLocation] x y
set group [$gate getGroup]
set master [[ord::get_db] findMaster $balance_buffer]
set net [odb::dbNet_create $block fault_gate_delay_net0]
[$gate findITerm GCLK] connect $net
for {set i 1} {$i <= $chain_length} {incr i} {
    set buffer [odb::dbInst_create $block $master fault_gate_delay$i]
    [$buffer findITerm A] connect $net
    if {$i < $chain_length} {
        set net [odb::dbNet_create $block fault_gate_delay_net$i]
    } else {
        set net $branch
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x + $i * [um $balance_pitch]}] $y
    $buffer setPlacementStatus PLACED
    if {$group != "NULL"} {
        $group addInst $buffer
    }
}

write_db $build/$stage.odb.tmp
file rename -force $build/$stage.odb.tmp $build/$stage.odb
utl::report "clock fault: $chain_length $balance_buffer between [$gate getName] and [$branch getName]"
