# deliberate test fault: three more balance buffers at the head of the clk_cfg tree, so that every
# clk_cfg register is about 0.3 ns later at slow, written back to the checkpoint that the clock check
# reads. One buffer, about 0.1 ns, stays inside the check's bound on a tree balanced to within 0.01 ns.
source [file dirname [info script]]/../../flow/common.tcl
source $flow_dir/settings/clock_tree.tcl

set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

set port_net [[$block findBTerm clk_cfg] getNet]
set heads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend heads $iterm
    }
}
if {[llength $heads] != 1} {
    utl::error FLW 90 "clk_cfg has [llength $heads] loads, not the head of the delay chain alone"
}
set head [lindex $heads 0]

# The parasitics are not extracted again. The port's wire stays on the port net, and the new net to
# the head of the chain is timed without a wire.
lassign [[$head getInst] getLocation] x y
for {set index 0} {$index < 3} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] fault_clk_cfg_delay_$index]
    set net [odb::dbNet_create $block fault_clk_cfg_delay_net_$index]
    [$buffer findITerm A] connect [$head getNet]
    [$buffer findITerm X] connect $net
    $head connect $net
    $buffer setLocation [expr {$x - ($index + 1) * [um $balance_pitch]}] $y
    $buffer setPlacementStatus PLACED
    [domain_group AO_SOUTH] addInst $buffer
    set head [$buffer findITerm A]
}

write_db $build/$stage.odb.tmp
file rename -force $build/$stage.odb.tmp $build/$stage.odb
utl::report "clock fault: three $balance_buffer in front of the clk_cfg tree's head"
