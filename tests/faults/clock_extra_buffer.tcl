# deliberate test fault: one more balance buffer at the head of the clk_cfg tree, so that every clk_cfg
# register is a buffer stage later, written back to the checkpoint that the clock check reads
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
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] fault_clk_cfg_delay]
set net [odb::dbNet_create $block fault_clk_cfg_delay_net]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $net
$head connect $net
lassign [[$head getInst] getLocation] x y
$buffer setLocation [expr {$x - [um $balance_pitch]}] $y
$buffer setPlacementStatus PLACED
[domain_group AO_SOUTH] addInst $buffer

write_db $build/$stage.odb.tmp
file rename -force $build/$stage.odb.tmp $build/$stage.odb
utl::report "clock fault: [$buffer getName] ($balance_buffer) drives [[$head getInst] getName] on the clk_cfg tree"
