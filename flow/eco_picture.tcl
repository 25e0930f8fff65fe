# the part of the layout that release 1.6 changed: the routed nets of the patch over the placed cells,
# and the used spare cells, around the spares' box with a margin
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

set file [open $reports/eco_route_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    select -type Net -name $name -highlight 0
}
close $file

set x0 1e12
set y0 1e12
set x1 0
set y1 0
set file [open $reports/eco_spares.txt]
foreach line [split [read $file] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {$name == "" || [string index $name 0] == "#"} {
        continue
    }
    select -type Inst -name $name -highlight 1
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
close $file

set units [$block getDbUnitsPerMicron]
set margin 60
set area [list [expr {$x0 / $units - $margin}] [expr {max(0, $y0 / $units - $margin)}] [expr {$x1 / $units + $margin}] [expr {$y1 / $units + $margin}]]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.5 {*}$options $::env(PICTURE)
exit
