set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)

# the placed picture shows cells and macros over a faint grid, the routed one its signal wires
# without the rails and top straps
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if {[info exists ::env(PICTURE_WIRES)]} {
    set hidden {Metal1 TopMetal1 TopMetal2}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.5}]
save_image -resolution $resolution {*}$options $::env(PICTURE)
