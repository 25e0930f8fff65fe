set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution 1.5 $::env(PICTURE)
