source [file dirname [info script]]/common.tcl

read_libraries
read_views
read_verilog $::env(NETLIST)
link_design ppmd
read_constraints

set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
utl::report [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site CoreSite

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# supply nets
foreach {name type} {VDD_PD POWER VDD_AO POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}

# domain regions; the strip ends on a VSS rail, so the two domains share only ground there
set core [$block getCoreArea]
set x0 [dbu_to_um [$core xMin]]
set y0 [dbu_to_um [$core yMin]]
set x1 [dbu_to_um [$core xMax]]
set y1 [dbu_to_um [$core yMax]]
set strip_top [expr {$y0 + [snap $ao_strip_height [expr {2 * $row_height}]]}]
set pd_x0 [expr {$x0 + [snap [expr {$ao_west_width + $domain_gap}] $site_width]}]
set pd_x1 [expr {$x1 - [snap [expr {$ao_east_width + $domain_gap}] $site_width]}]
set west_x1 [expr {$x0 + [snap $ao_west_width $site_width]}]
set east_x0 [expr {$x1 - [snap $ao_east_width $site_width]}]
set regions [dict create \
    AO_SOUTH [list $x0 $y0 $x1 $strip_top] \
    AO_WEST [list $x0 $strip_top $west_x1 $y1] \
    AO_EAST [list $east_x0 $strip_top $x1 $y1] \
    PD [list $pd_x0 $strip_top $pd_x1 $y1]]
dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [um $bx0] [um $by0] [um $bx1] [um $by1]
    set group [odb::dbGroup_create $region $name]
}
utl::report [format "regions: AO strip y %.2f to %.2f, AO west x %.2f to %.2f, AO east x %.2f to %.2f, PD x %.2f to %.2f" \
    $y0 $strip_top $x0 $west_x1 $east_x0 $x1 $pd_x0 $pd_x1]

# macros by instance name
proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 2 "no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# place a macro with its lower left corner at x y, on the cell grid, and keep cells off its halo
proc put_macro {pattern x y orientation} {
    set inst [find_macro $pattern]
    set x [expr {$::x0 + [snap [expr {$x - $::x0}] $::site_width]}]
    set y [expr {$::y0 + [snap [expr {$y - $::y0}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    set x [dbu_to_um [$bbox xMin]]
    set y [dbu_to_um [$bbox yMin]]
    lassign [macro_size $inst] width height
    set halo $::macro_halo
    odb::dbBlockage_create [ord::get_db_block] [um [expr {$x - $halo}]] [um [expr {$y - $halo}]] \
        [um [expr {$x + $width + $halo}]] [um [expr {$y + $height + $halo}]]
    utl::report [format "macro %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

lassign [macro_size [find_macro *CS0.u_macro]] wide_width wide_height
lassign [macro_size [find_macro *MEAN0.u_macro]] short_width short_height
lassign [macro_size [find_macro *LT0.u_macro]] table_width table_height

# north block: count store rows facing a channel, means memories back to back under them
set north_x [expr {$pd_x0 + $escape_width}]
set row1_y [expr {$y1 - $macro_halo - $wide_height}]
set row2_y [expr {$row1_y - $channel_width - $wide_height}]
set means_y [expr {$row2_y - $stack_gap - $short_height}]
put_macro *CS0.u_macro $north_x $row1_y R0
put_macro *CS1.u_macro [expr {$north_x + $wide_width + $north_row_gap}] $row1_y R0
put_macro *CS2.u_macro $north_x $row2_y MX
put_macro *CS3.u_macro [expr {$north_x + $wide_width + $macro_gap}] $row2_y MX
put_macro *MEAN0.u_macro $north_x $means_y R0
set north_box [put_macro *MEAN1.u_macro [expr {$north_x + $wide_width + $macro_gap}] $means_y R0]

# south block: LLR rows and posterior rows facing a channel, with room to the east for the ports
set south_x1 [expr {$pd_x1 - $south_escape_width}]
set south_x0 [expr {$south_x1 - 2 * $wide_width - $south_gap}]
set llr_y [expr {$strip_top + $macro_halo}]
set post_y [expr {$llr_y + $wide_height + $south_channel_width}]
put_macro *LLR0.u_macro $south_x0 $llr_y MX
put_macro *LLR1.u_macro [expr {$south_x0 + $wide_width + $south_gap}] $llr_y MX
put_macro *POST0.u_macro $south_x0 $post_y R0
set south_box [put_macro *POST1.u_macro [expr {$south_x0 + $wide_width + $south_gap}] $post_y R0]
utl::report [format "logic band: y %.2f to %.2f" [expr {[lindex $south_box 3] + $macro_halo}] [expr {$means_y - $macro_halo}]]

# log tables side by side on the posterior row's east memory, pins up into the band, where the weight
# unit meets the means' stream and the weight banks; the posterior gap stays open to the west
set tables_width [expr {2 * $table_width + $table_gap}]
lassign [macro_box *$table_row.u_macro] post_x0 - post_x1 post_y1
set table_x [expr {($post_x0 + $post_x1 - $tables_width) / 2}]
set table_y [expr {$post_y1 + 2 * $macro_halo}]
if {$table_y + $table_height + $macro_halo > $means_y - $macro_halo - $table_band} {
    utl::error FLW 3 "the log tables leave less than $table_band um of the band above them"
}
put_macro *LT0.u_macro $table_x $table_y MX
put_macro *LT1.u_macro [expr {$table_x + $table_width + $table_gap}] $table_y MX

# no rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# nor between the domains, so that no rail runs from one domain into the other
proc split_rows {gap_x0 gap_x1 y_from {y_to 1e9}} {
    set block [ord::get_db_block]
    set site_dbu [um $::site_width]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [um $y_from] || [$box yMax] > [um $y_to] || [$box xMin] >= [um $gap_x1] || [$box xMax] <= [um $gap_x0]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set x_from [$box xMin]
        set x_to [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left [expr {([um $gap_x0] - $x_from) / $site_dbu}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_a $site $x_from $y $orient HORIZONTAL $left $site_dbu
        }
        set start [expr {$x_from + (([um $gap_x1] - $x_from + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set right [expr {($x_to - $start) / $site_dbu}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_b $site $start $y $orient HORIZONTAL $right $site_dbu
        }
        incr count
    }
    return $count
}
set split [split_rows $west_x1 $pd_x0 $strip_top]
incr split [split_rows $pd_x1 $east_x0 $strip_top]
utl::report "rows split at the domain borders: $split"

# The gaps between macros side by side are passages for the wires that cross a block. They get no
# rows, so that neither cells nor the rails and their vias to the straps above take their tracks.
set gaps 0
foreach {left right} {CS0 CS1 CS2 CS3 MEAN0 MEAN1 LLR0 LLR1 POST0 POST1} {
    lassign [macro_box *$left.u_macro] - ly0 lx1 ly1
    lassign [macro_box *$right.u_macro] rx0 ry0 - ry1
    incr gaps [split_rows $lx1 $rx0 [expr {max($ly0, $ry0) - $macro_halo}] [expr {min($ly1, $ry1) + $macro_halo}]]
}
utl::report "rows cut in the gaps between macros: $gaps"

# cells into their domains
set_power_domains 1

# pins by edge
place_ports

save_stage 2_floorplan
