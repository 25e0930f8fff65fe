# pins by edge, each bus at the height of the logic it meets
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
        }
    }
    utl::error FLW 4 "no macro matches $pattern"
}

# Pins keep release 1.2's edges and order, which every release since has kept. The list comes from
# that release's final DEF (scripts/pin_list.py), whose die was 2198.40 x 1474.20 um with the logic
# band from y 512.84 to 859.60. In a smaller outline the south edge's pins close up in proportion, the
# count stream's pins move with the band, and the rest keep their height, each no nearer its neighbour
# than the list's least pitch on its layer.
set pin_list_die {2198.40 1474.20}
set pin_list_band {512.84 859.60}

proc place_ports {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign $::pin_list_die old_width old_height
    lassign $::pin_list_band old_band0 old_band1
    set die [$block getDieArea]
    set width [dbu_to_um [$die xMax]]
    lassign [macro_box *POST0.u_macro] - - - post_top
    lassign [macro_box *MEAN0.u_macro] - means_bottom
    set band0 [expr {$post_top + $::macro_halo}]
    set band1 [expr {$means_bottom - $::macro_halo}]

    # read the list
    set list [open $::flow_dir/pins_release_1.2.txt]
    set pins {}
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign $line name layer x y
        set bterm [$block findBTerm $name]
        if {$bterm == "NULL"} {
            utl::error FLW 96 "the pin list names $name, which the design lacks"
        }
        set x [dbu_to_um $x]
        set y [dbu_to_um $y]
        if {$y < 1} {
            set edge south
            set along [expr {$x * $width / $old_width}]
        } elseif {$x < 1} {
            set edge west
            set along $y
            if {$y >= $old_band0 && $y <= $old_band1} {
                set along [expr {$band0 + ($y - $old_band0) * ($band1 - $band0) / ($old_band1 - $old_band0)}]
            }
        } elseif {$x > $old_width - 1} {
            set edge east
            set along $y
            set x [expr {$width - ($old_width - $x)}]
        } else {
            utl::error FLW 98 "$name is on no edge of the pin list's die"
        }
        lappend pins [list $edge $along $name $layer $x $y {*}[lrange $line 4 7]]
    }
    close $list

    # each edge in its order, on the tracks, at the least pitch
    set placed [dict create]
    foreach edge {south west east} grid {0.48 0.42 0.42} pitch {1.92 1.68 1.68} {
        set last -1e9
        foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin - along name layer x y x0 y0 x1 y1
            set along [expr {max(round($along / $grid) * $grid, $last + $pitch)}]
            set last $along
            if {$edge == "south"} {
                set x $along
            } else {
                set y $along
            }
            set bterm [$block findBTerm $name]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            set cx [um $x]
            set cy [um $y]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx + $x0}] [expr {$cy + $y0}] [expr {$cx + $x1}] [expr {$cy + $y1}]
            $bpin setPlacementStatus PLACED
            dict set placed $name 1
        }
        if {$edge == "south" && $last > $width - 20} {
            utl::error FLW 99 "the south edge's pins reach [format %.2f $last] um"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            utl::error FLW 97 "[$bterm getName] is not in the pin list"
        }
    }
    utl::report [format "pins: %d placed from the pin list, count stream from y %.2f to %.2f" [dict size $placed] $band0 $band1]
}
