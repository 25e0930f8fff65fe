# Decoupling cells in the free sites of each domain, before detailed routing. Each stretch of free
# sites keeps decap_reserve_sites at both ends beside the cells, where antenna diodes and repair
# buffers can still go; the rest takes the mix of decoupling cells that covers the most sites, the
# widest on a tie. Fill comes after routing, only where no decoupling cell fits.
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

    # Best mix for every stretch length up to a row, by counts in the order of the masters. The
    # widest cell alone would leave up to three sites of a stretch to filler (a decap_8 is 7 sites).
    set longest 0
    foreach row [$block getRows] {
        set longest [expr {max($longest, [$row getSiteCount])}]
    }
    set mixes [list [list 0 [lrepeat [llength $masters] 0]]]
    for {set sites 1} {$sites <= $longest} {incr sites} {
        set best [lindex $mixes end]
        set index 0
        foreach entry $masters {
            set width [lindex $entry 0]
            if {$width <= $sites} {
                lassign [lindex $mixes [expr {$sites - $width}]] covered counts
                if {$covered + $width > [lindex $best 0]} {
                    lset counts $index [expr {[lindex $counts $index] + 1}]
                    set best [list [expr {$covered + $width}] $counts]
                }
            }
            incr index
        }
        lappend mixes $best
    }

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
                    set mix [lindex $mixes [expr {max($sites, 0)}] 1]
                    foreach entry $masters count $mix {
                        lassign $entry width master
                        for {set placed 0} {$placed < $count} {incr placed} {
                            set inst [odb::dbInst_create $block $master $prefix$index]
                            $inst setOrient $orient
                            $inst setLocation $x $y
                            $inst setPlacementStatus FIRM
                            [domain_group $name] addInst $inst
                            incr x [expr {$width * $site_width}]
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
