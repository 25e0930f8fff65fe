# spare clusters and revision cells, for later changes of the metal and via layers alone

# places where no cell may stand: the SRAMs, their halos and other placement blockages
proc blocked_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

# the row at height y that holds x
proc row_at {y {x ""}} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && ($x == "" || ($x >= [$box xMin] && $x < [$box xMax]))} {
            return $row
        }
    }
    return NULL
}

# whether rows cover a box whole
proc rows_cover {box} {
    lassign $box x0 y0 x1 y1
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        set row [row_at $y $x0]
        if {$row == "NULL" || [[$row getBBox] xMax] < $x1} {
            return 0
        }
    }
    return 1
}

# Lays out cells left to right in rows of at most width_limit, from the lower left corner x y, on the
# site grid. Returns the box that they take.
proc cluster_box {masters x y width_limit} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set row_height [$site getHeight]
    set place_x 0
    set rows 1
    set widest 0
    foreach master $masters {
        set width [$master getWidth]
        if {$place_x > 0 && $place_x + $width > $width_limit} {
            incr rows
            set place_x 0
        }
        incr place_x $width
        set widest [expr {max($widest, $place_x)}]
    }
    return [list $x $y [expr {$x + $widest}] [expr {$y + $rows * $row_height}]]
}

# The first free place for a cluster near x y within a region's box: rows of the region, clear of
# blocked boxes and of earlier clusters, searched outward in steps of a few rows.
proc free_cluster_place {masters x y width_limit region_box blocked} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign $region_box rx0 ry0 rx1 ry1
    set step [expr {4 * $row_height}]
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                set box [cluster_box $masters $cx $cy $width_limit]
                set width [expr {[lindex $box 2] - [lindex $box 0]}]
                set height [expr {[lindex $box 3] - [lindex $box 1]}]
                set x0 [expr {$cx - $width / 2}]
                set x0 [expr {$rx0 + (($x0 - $rx0) / $site_width) * $site_width}]
                set y0 [expr {$cy - $height / 2}]
                set y0 [expr {$ry0 + (($y0 - $ry0) / $row_height) * $row_height}]
                set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
                if {$x0 < $rx0 || $y0 < $ry0 || [lindex $box 2] > $rx1 || [lindex $box 3] > $ry1} {
                    continue
                }
                if {![rows_cover $box] || [overlaps $box $blocked]} {
                    continue
                }
                return $box
            }
        }
    }
    return ""
}

# the cells of a cluster with the tie cells for their inputs
proc with_ties {masters} {
    set inputs 0
    foreach master $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
    }
    set tie_master [[ord::get_db] findMaster $::spare_tie]
    for {set tie 0} {$tie < ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr tie} {
        lappend masters $tie_master
    }
    return $masters
}

# Creates the cells of one cluster in its box, each on its row's orientation and held FIRM, with every
# input on a tie cell of the cluster and at most tie_fanout inputs on each tie.
proc build_cluster {name masters box width_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $box x0 y0
    set tie_master [$db findMaster $::spare_tie]
    set all_masters [with_ties $masters]

    set place_x $x0
    set place_y $y0
    set cells {}
    set tie_cells {}
    set index 0
    foreach master $all_masters {
        set width [$master getWidth]
        if {$place_x > $x0 && $place_x + $width - $x0 > $width_limit} {
            set place_x $x0
            incr place_y $row_height
        }
        if {$master == $tie_master} {
            set inst [odb::dbInst_create $block $master ${name}_tie_[llength $tie_cells]]
            lappend tie_cells $inst
        } else {
            set inst [odb::dbInst_create $block $master ${name}_$index]
            lappend cells $inst
            incr index
        }
        $inst setOrient [[row_at $place_y $place_x] getOrient]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus FIRM
        incr place_x $width
    }

    set tie_index 0
    set load_count $::spare_tie_fanout
    set net NULL
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$load_count == $::spare_tie_fanout} {
                set tie [lindex $tie_cells $tie_index]
                regsub {_tie_} [$tie getName] {_tied_} net_name
                set net [odb::dbNet_create $block $net_name]
                foreach output [$tie getITerms] {
                    if {[$output isOutputSignal]} {
                        $output connect $net
                    }
                }
                incr tie_index
                set load_count 0
            }
            $iterm connect $net
            incr load_count
        }
    }
    foreach inst [concat $cells $tie_cells] {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $tie_cells {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    return [llength $cells]
}

proc flops_of_domain {pd} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match $::spare_pattern [$inst getName]]} {
            continue
        }
        if {[string match *slgcp* [$master getName]] || [string match *dll* [$master getName]]} {
            continue
        }
        if {([group_name $inst] == "PD") != $pd} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Clusters of one domain: candidate points, the flops that they must reach, and a cluster for every
# candidate that reaches one. A flop that no cluster reaches after the clusters were moved clear of
# the SRAMs gets a cluster of its own near it.
proc place_domain_spares {domain candidates mixes flops region_box width_limit} {
    set blocked [concat [blocked_boxes] $::spare_boxes]
    set reach [um $::spare_reach]
    set planned [um $::spare_planned_reach]
    set count 0
    set clusters 0
    set centres {}
    foreach point $candidates {
        set near 0
        foreach flop $flops {
            if {[manhattan $flop $point] <= $planned} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set masters [lindex $mixes [expr {$clusters % [llength $mixes]}]]
        set master_objects [lmap name $masters {[ord::get_db] findMaster $name}]
        set box [free_cluster_place [with_ties $master_objects] {*}$point [um $width_limit] $region_box $blocked]
        if {$box == ""} {
            utl::error FLW 70 "no room for a $domain spare cluster near [dbu_to_um [lindex $point 0]] [dbu_to_um [lindex $point 1]] um"
        }
        incr count [build_cluster spare_${domain}_$clusters $master_objects $box [um $width_limit]]
        lappend ::spare_boxes $box
        lappend blocked $box
        lappend centres [box_centre $box]
        incr clusters
    }

    set added 0
    foreach flop $flops {
        set best 1e12
        foreach centre $centres {
            set best [expr {min($best, [manhattan $flop $centre])}]
        }
        if {$best <= $planned} {
            continue
        }
        set masters [lindex $mixes [expr {$clusters % [llength $mixes]}]]
        set master_objects [lmap name $masters {[ord::get_db] findMaster $name}]
        # in one row where the rows between the SRAMs are too short for a block of rows
        set found 0
        foreach limit [list $width_limit $::spare_row_width] {
            set box [free_cluster_place [with_ties $master_objects] {*}$flop [um $limit] $region_box $blocked]
            if {$box != "" && [manhattan $flop [box_centre $box]] <= $planned} {
                set found 1
                break
            }
        }
        if {!$found} {
            utl::error FLW 71 "no room for a $domain spare cluster within $::spare_planned_reach um of a flip-flop at [dbu_to_um [lindex $flop 0]] [dbu_to_um [lindex $flop 1]] um"
        }
        incr count [build_cluster spare_${domain}_$clusters $master_objects $box [um $limit]]
        lappend ::spare_boxes $box
        lappend blocked $box
        lappend centres [box_centre $box]
        incr clusters
        incr added
    }
    utl::report "spares: $clusters clusters of $count cells in $domain, $added of them placed by a flip-flop that the grid left out"
}

proc place_spares {} {
    set block [ord::get_db_block]
    set pd_box [lindex [[$block findRegion PD] getBoundaries] 0]
    set strip [lindex [[$block findRegion AO_SOUTH] getBoundaries] 0]

    # datapath: the points of a square grid of pitch spare_pitch whose row and column add up to an even
    # number, a grid turned by 45 degrees, from which no point lies more than one pitch away
    set pitch [um $::spare_pitch]
    set candidates {}
    for {set row 0} {[$pd_box yMin] + $row * $pitch <= [$pd_box yMax] + $pitch} {incr row} {
        for {set column 0} {[$pd_box xMin] + $column * $pitch <= [$pd_box xMax] + $pitch} {incr column} {
            if {($row + $column) % 2 == 0} {
                set x [expr {min([$pd_box xMax], [$pd_box xMin] + $column * $pitch)}]
                set y [expr {min([$pd_box yMax], [$pd_box yMin] + $row * $pitch)}]
                lappend candidates [list $x $y]
            }
        }
    }
    place_domain_spares pd $candidates $::spare_pd_mixes [flops_of_domain 1] \
        [list [$pd_box xMin] [$pd_box yMin] [$pd_box xMax] [$pd_box yMax]] $::spare_width

    # Always-on strip: one line of clusters along its middle, centred on the strip. Started half a
    # pitch in, the line of the shorter strip ended 20 um from its east end, where the nearest always-on
    # chain net was 170 um from the last cluster's flip-flops.
    set pitch [um $::spare_strip_pitch]
    set count [expr {int(ceil(double([$strip dx]) / $pitch))}]
    set candidates {}
    set y [expr {([$strip yMin] + [$strip yMax]) / 2}]
    set x [expr {[$strip xMin] + ([$strip dx] - ($count - 1) * $pitch) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lappend candidates [list [expr {$x + $index * $pitch}] $y]
    }
    place_domain_spares ao $candidates [list $::spare_ao_mix] [flops_of_domain 0] \
        [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]] $::spare_width
}

# Spare flip-flops stand in the clock trees while they are built, on the ungated roots of their domain
# (the strip's in turn on its two), so that the leaf built around each keeps a free load once it is
# tied again.
proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc hang_spare_flops {pd_net core_net cfg_net} {
    set ::spare_clock_ties [dict create]
    set by_cluster [dict create]
    foreach inst [spare_flops] {
        regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] - cluster
        dict lappend by_cluster $cluster $inst
    }
    set hung 0
    dict for {cluster flops} $by_cluster {
        if {[string match spare_pd_* $cluster]} {
            set roots [list $pd_net]
        } else {
            set roots {}
            foreach inst $flops {
                lappend roots [expr {[llength $roots] % 2 ? $cfg_net : $core_net}]
            }
        }
        foreach inst $flops root $roots {
            if {$inst == "" || $root == ""} {
                continue
            }
            set clock [$inst findITerm CLK]
            set tie [$clock getNet]
            dict set ::spare_clock_ties [$inst getName] [$tie getName]
            $tie setDoNotTouch 0
            $clock connect $root
            $tie setDoNotTouch 1
            incr hung
        }
    }
    utl::report "spares: $hung spare flip-flops stand in the clock trees while they are built"
}

proc tie_spare_flops {} {
    set block [ord::get_db_block]
    dict for {name tie} $::spare_clock_ties {
        set net [$block findNet $tie]
        $net setDoNotTouch 0
        [[$block findInst $name] findITerm CLK] connect $net
        $net setDoNotTouch 1
    }
    utl::report "spares: [dict size $::spare_clock_ties] spare flip-flops tied again"
}

# Revision cells: the two tie cells and the buffer of each bit keep their places and nets. The bits
# stand side by side in one row, each as tie-low (mirrored), tie-high and buffer.
proc revision_bits {} {
    set bits {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::revision_pattern [$inst getName]]} {
            lappend bits [string range [$inst getName] 0 end-[string length u_buffer]]
        }
    }
    return [lsort $bits]
}

proc hold_revision_cells {} {
    set block [ord::get_db_block]
    set held 0
    foreach prefix [revision_bits] {
        foreach cell {u_low u_high u_buffer} {
            set inst [$block findInst $prefix$cell]
            $inst setDoNotTouch 1
            if {$cell != "u_buffer"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net != "NULL" && ![$net isSpecial]} {
                        $net setDoNotTouch 1
                    }
                }
            }
            incr held
        }
    }
    if {$held != 24} {
        utl::error FLW 72 "$held revision cells found, not 24"
    }
}

proc place_revision_cells {} {
    set block [ord::get_db_block]
    set strip [lindex [[$block findRegion AO_SOUTH] getBoundaries] 0]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set bits [revision_bits]

    # by the logic that reads them, in the middle of the strip's height
    set sx 0
    set loads 0
    foreach prefix $bits {
        foreach iterm [[[[$block findInst ${prefix}u_buffer] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr sx [lindex [[$iterm getInst] getLocation] 0]
                incr loads
            }
        }
    }
    set step 0
    foreach cell {u_low u_high u_buffer} {
        incr step [[[$block findInst [lindex $bits 0]$cell] getMaster] getWidth]
    }
    incr step [expr {$::revision_gap_sites * $site_width}]
    set x0 [expr {$sx / $loads - [llength $bits] * $step / 2}]
    set x0 [expr {[$strip xMin] + (($x0 - [$strip xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$strip yMin] + ([$strip dy] / $row_height / 2) * $row_height}]
    set orient [[row_at $y0 $x0] getOrient]

    set x $x0
    foreach prefix $bits {
        foreach cell {u_low u_high u_buffer} {
            set inst [$block findInst $prefix$cell]
            if {$cell == "u_low"} {
                $inst setOrient [expr {$orient == "R0" ? "MY" : "R180"}]
            } else {
                $inst setOrient $orient
            }
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        incr x [expr {$::revision_gap_sites * $site_width}]
    }
    lappend ::spare_boxes [list [expr {$x0 - 2 * $site_width}] $y0 $x [expr {$y0 + $row_height}]]
    utl::report "revision cells: [llength $bits] bits in a row from [dbu_to_um $x0] [dbu_to_um $y0] um"
}

