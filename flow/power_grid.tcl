source [file dirname [info script]]/common.tcl
source $flow_dir/settings/power_grid.tcl

open_stage 3_scan
set block [ord::get_db_block]
set_power_domains

proc region_box {name} {
    set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
    return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}
set core [$block getCoreArea]
set x0 [dbu_to_um [$core xMin]]
lassign [region_box AO_WEST] west_x0 - west_x1
lassign [region_box AO_EAST] east_x0 - east_x1

# each net has one strap of its width every pitch
set tm1_spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}]
set tm2_spacing [expr {$tm2_strap_pitch / 2 - $tm2_strap_width}]

set_voltage_domain -name CORE -power VDD_AO -ground VSS
set_voltage_domain -name PD -region PD -power VDD_PD -ground VSS

# always-on strip and columns: each column's own straps run the core's full height, through the
# strip and across its TopMetal2 pair (an offset is a strap's centre from the core's west edge)
define_pdn_grid -name ao_grid -voltage_domains CORE
add_pdn_stripe -grid ao_grid -layer Metal1 -width $rail_width -followpins
foreach {region straps} $column_straps {
    set column_x0 [lindex [region_box $region] 0]
    foreach {net centre width} $straps {
        add_pdn_stripe -grid ao_grid -layer TopMetal1 -width $width -pitch $tm1_strap_pitch -number_of_straps 1 \
            -offset [expr {$column_x0 + $centre - $x0}] -nets $net
    }
}
add_pdn_stripe -grid ao_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$west_x1 - $x0 + 20}] -spacing $tm1_spacing
add_pdn_stripe -grid ao_grid -layer TopMetal2 -width $strip_tm2_width -pitch $strip_tm2_pitch -offset $strip_tm2_offset \
    -spacing $strip_tm2_spacing
add_pdn_connect -grid ao_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid ao_grid -layers {TopMetal1 TopMetal2}

# switched domain
define_pdn_grid -name pd_grid -voltage_domains PD
add_pdn_stripe -grid pd_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid pd_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset 10 -spacing $tm1_spacing

# The northern pair carries the chip's taps and stays as at release 1.5. The wide straps stand below
# it, the first one a free width away.
lassign [region_box PD] - pd_y0 - pd_y1
set north_ground [expr {$pd_y1 - $pd_y0 - $north_tap_centre - $north_pair_pitch / 2}]
add_pdn_stripe -grid pd_grid -layer TopMetal2 -width $north_pair_width -pitch $north_pair_pitch -offset $north_ground \
    -spacing [expr {$north_pair_pitch / 2 - $north_pair_width}] -starts_with GROUND -number_of_straps 1
set wide_top [expr {$north_ground - $north_pair_width / 2 - $tm2_spacing - $tm2_strap_width / 2}]
set wide_sets [expr {int(floor(($wide_top - $tm2_strap_pitch / 2) / $tm2_strap_pitch)) + 1}]
add_pdn_stripe -grid pd_grid -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
    -offset [expr {$wide_top - $tm2_strap_pitch / 2 - ($wide_sets - 1) * $tm2_strap_pitch}] -spacing $tm2_spacing \
    -number_of_straps $wide_sets
add_pdn_connect -grid pd_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid pd_grid -layers {TopMetal1 TopMetal2}

# untrimmed, so that the straps still reach the memories at the north edge
pdngen -skip_trim -dont_add_pins

# memories: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above.
# They are built in a second pass on the finished straps, since a macro grid beside a core grid
# that joins Metal1 to TopMetal1 comes out empty.
pdngen -reset
set_voltage_domain -name CORE -power VDD_AO -ground VSS
set_voltage_domain -name PD -region PD -power VDD_PD -ground VSS
define_pdn_grid -existing -name straps
define_pdn_grid -macro -name sram_grid -voltage_domains PD -cells {RM_IHPSG13_.*}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset 5 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# supply taps on TopMetal2, spread along the outermost full-length strap of each net; the short
# straps of the always-on columns take none
proc add_taps {net_name edge count} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set least_length [expr {[[$block getCoreArea] dx] / 2}]
    set strap ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] != $layer || [$box getDX] < $least_length} {
                continue
            }
            if {$strap == "" || ($edge == "north" && [$box yMin] > [$strap yMin]) || ($edge == "south" && [$box yMin] < [$strap yMin])} {
                set strap $box
            }
        }
    }
    if {$strap == ""} {
        utl::error FLW 5 "$net_name has no full-length TopMetal2 strap for its taps"
    }
    set length [um $::tap_length]
    set step [expr {([$strap xMax] - [$strap xMin]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {[$strap xMin] + $step / 2 + $i * $step}]
        set bterm [odb::dbBTerm_create $net ${net_name}_${edge}_$i]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - $length / 2}] [$strap yMin] [expr {$x + $length / 2}] [$strap yMax]
        $pin setPlacementStatus FIRM
        lappend centres [format {["TopMetal2", %.2f, %.2f]} [dbu_to_um $x] [dbu_to_um [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
    }
    utl::report [format "taps: %d of %s on TopMetal2 at y %.2f, from x %.2f to %.2f" $count $net_name \
        [dbu_to_um [$strap yMin]] [dbu_to_um [$strap xMin]] [dbu_to_um [$strap xMax]]]
    dict lappend ::tap_centres $net_name {*}$centres
}

# the feed points of the sign-off's drop analysis are the tap centres
set tap_centres [dict create]
add_taps VDD_PD north 6
add_taps VSS north 3
add_taps VDD_AO south 4
add_taps VSS south 3

foreach net {VDD_PD VDD_AO VSS} {
    check_power_grid -net $net
}

set sources [open $build/reports/supply_sources.toml w]
dict for {net centres} $tap_centres {
    puts $sources "sources.$net = \[[join $centres {, }]\]"
}
close $sources

save_stage 4_grid
