# A net with thousands of loads gets a two-level tree by location before repair: one buffer for each
# tile of its loads' area, and one above them for each row of tiles. Repair alone builds long chains
# across the die for such nets, such as the datapath reset.
proc build_tree {net buffer_master tiles} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    # held cells at the domain border keep their connection to the net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            lappend loads $iterm
        }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0 + 1)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
    set cells [dict create]
    foreach iterm $loads x $xs y $ys {
        set column [expr {($x - $x0) * $tiles / $width}]
        set row [expr {($y - $y0) * $tiles / $height}]
        dict lappend cells "$row $column" $iterm
    }
    set name [$net getName]
    set count 0
    set rows [dict create]
    dict for {key members} $cells {
        lassign $key row column
        set leaf_net [odb::dbNet_create $block "${name}_tree_$count"]
        set leaf [odb::dbInst_create $block $master "tree_${count}_[string map {. _ \[ _ \] _ \\ _} $name]"]
        [$leaf findITerm X] connect $leaf_net
        set sx 0
        set sy 0
        foreach iterm $members {
            $iterm connect $leaf_net
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        $leaf setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $leaf setPlacementStatus PLACED
        dict lappend rows $row $leaf
        incr count
    }
    dict for {row leaves} $rows {
        set row_net [odb::dbNet_create $block "${name}_tree_$count"]
        set trunk [odb::dbInst_create $block $master "tree_${count}_[string map {. _ \[ _ \] _ \\ _} $name]"]
        [$trunk findITerm A] connect $net
        [$trunk findITerm X] connect $row_net
        set sx 0
        set sy 0
        foreach leaf $leaves {
            [$leaf findITerm A] connect $row_net
            lassign [$leaf getLocation] x y
            incr sx $x
            incr sy $y
        }
        $trunk setLocation [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]
        $trunk setPlacementStatus PLACED
        incr count
    }
    return $count
}

proc build_trees {least_loads buffer_master tiles} {
    set built 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] == "CLOCK"} {
                    set clock 1
                }
            }
        }
        if {$loads < $least_loads || $clock} {
            continue
        }
        set buffers [build_tree $net $buffer_master $tiles]
        utl::report "trees: [$net getName] with $loads loads gets $buffers buffers"
        incr built
    }
    return $built
}
