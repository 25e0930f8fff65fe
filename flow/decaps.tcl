# Decoupling cells in the free sites of each domain, before detailed routing. Each stretch of free
# sites keeps decap_reserve_sites at both ends beside the cells, where antenna diodes and repair
# buffers can still go; the rest takes the largest decoupling cells that fit. Fill comes after
# routing, only where no decoupling cell fits.
proc place_decaps {prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set masters {}
    foreach name $::decap_cells {
        set master [$db findMaster $name]
        lappend masters [list [expr {[$master getWidth] / $site_width}] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set reserve $::decap_reserve_sites

    # taken sites of each row, by the row's lower edge
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend taken [expr {$y - ($y % $row_height)}] [list [$box xMin] [$box xMax]]
            }
            continue
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set y [lindex [$row getOrigin] 1]
            if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set counts [dict create]
    set index 0
    foreach region [$block getRegions] {
        set name [$region getName]
        dict set counts $name 0
        foreach box [$region getBoundaries] {
            foreach row [$block getRows] {
                lassign [$row getOrigin] row_x y
                if {$y < [$box yMin] || $y + $row_height > [$box yMax]} {
                    continue
                }
                set row_box [$row getBBox]
                set x0 [expr {max([$box xMin], [$row_box xMin])}]
                set x1 [expr {min([$box xMax], [$row_box xMax])}]
                set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
                set spans {}
                if {[dict exists $taken $y]} {
                    set spans [lsort -integer -index 0 [dict get $taken $y]]
                }
                lappend spans [list $x1 $x1]
                set orient [$row getOrient]
                set free $x0
                foreach span $spans {
                    lassign $span start end
                    if {$end <= $free} {
                        continue
                    }
                    set gap_end [expr {min($start, $x1)}]
                    set sites [expr {($gap_end - $free) / $site_width - 2 * $reserve}]
                    set x [expr {$free + $reserve * $site_width}]
                    foreach entry $masters {
                        lassign $entry width master
                        while {$sites >= $width} {
                            set inst [odb::dbInst_create $block $master $prefix$index]
                            $inst setOrient $orient
                            $inst setLocation $x $y
                            $inst setPlacementStatus FIRM
                            [domain_group $name] addInst $inst
                            incr x [expr {$width * $site_width}]
                            incr sites [expr {-$width}]
                            incr index
                            dict incr counts $name
                        }
                    }
                    set free [expr {max($free, $end)}]
                    if {$free >= $x1} {
                        break
                    }
                }
            }
        }
    }
    set_power_domains
    utl::report "decaps: [join [lmap {name count} $counts {string cat "$count in $name"}] {, }]"
    return $counts
}

# filler in every site left free, each taking the domain of the fence it stands in
proc place_filler {} {
    filler_placement $::fill_cells
    set_power_domains
    check_placement -verbose
}

# decoupling cells of each domain
proc count_decaps {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::decap_cells [[$inst getMaster] getName]] >= 0} {
            dict incr counts [group_name $inst]
        }
    }
    return $counts
}
