source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/decaps.tcl

# A stage before detailed routing, with the decoupling cells and filler that the detailed-route stage
# would add. No antenna diode is placed yet, so filler takes the sites that diodes would get.
read_db $::env(ACTIV_STAGE)
place_decaps decap_
check_placement -verbose
place_filler

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $decap_cells || $master in $fill_cells} {
        dict incr counts $master
    }
}
utl::report "decaps and filler: [join [lmap master [concat $decap_cells $fill_cells] {string cat [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] " " $master}] {, }]"
write_def $::env(ACTIV_DEF)
