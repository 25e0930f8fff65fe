set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros over a faint grid
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 1.5 {*}$options $::env(PICTURE)
