source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/decaps.tcl

# A stage before detailed routing, with the decoupling cells and filler that the detailed-route stage
# would add. No antenna diode is placed yet, so filler takes the sites that diodes would get.
read_db $::env(ACTIV_STAGE)
place_decaps decap_
check_placement -verbose
place_filler

set filler 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr filler
    }
}
utl::report "filler: $filler cells"
write_def $::env(ACTIV_DEF)
