# a copy of a stage's netlist without the scan outputs, which the text ties low
source [file dirname [info script]]/../flow/common.tcl

read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_COPY)
