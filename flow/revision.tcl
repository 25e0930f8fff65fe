# wiring of the revision cells, drawn by the flow on Via1 and Metal2

# centre of the widest Metal1 shape of a pin, as placed
proc pin_centre {inst pin} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set best ""
    set best_area 0
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] != "Metal1"} {
                continue
            }
            set area [expr {double([$box dx]) * [$box dy]}]
            if {$area > $best_area} {
                set best_area $area
                set best [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    lassign $best cx cy
    if {$orient in {MY R180}} {
        set cx [expr {$width - $cx}]
    }
    if {$orient in {MX R180}} {
        set cy [expr {$height - $cy}]
    }
    # on the manufacturing grid, on which the vias' and wires' edges then lie too
    set grid [[ord::get_db_tech] getManufacturingGrid]
    return [list [expr {round(double($x + $cx) / $grid) * $grid}] [expr {round(double($y + $cy) / $grid) * $grid}]]
}

# The wiring of each bit is drawn by the flow. Its nets are special from global routing on, so that
# the routers leave them alone, and the wiring goes in as ordinary wiring after the last legality
# check of each routing stage, which reads special wiring over a cell as a fault.
proc mark_revision_nets {} {
    set block [ord::get_db_block]
    set marked 0
    foreach net [revision_nets] {
        $net setSpecial
        $net setDoNotTouch 1
        incr marked
    }
    utl::report "revision cells: $marked nets held for their own wiring"
}

# the nets of the revision cells' outputs, the unused tie cells' outputs on nets of their own
proc revision_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach prefix [revision_bits] {
        foreach cell {u_low u_high} pin {L_LO L_HI} {
            set tie [$block findInst $prefix$cell]
            set iterm [$tie findITerm $pin]
            set net [$iterm getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block "[$tie getName]_open"]
                $tie setDoNotTouch 0
                $iterm connect $net
                $tie setDoNotTouch 1
            }
            lappend nets $net
        }
    }
    return $nets
}

# A vertical Metal2 pad of 0.8 um over a Via1 on the pin, as a path from the pad's lower end; returns
# the junction at the via.
proc pad_with_via {encoder metal2 via x y} {
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x [expr {$y - [um 0.3]}]
    set junction [$encoder addPoint $x $y]
    $encoder addPoint $x [expr {$y + [um 0.3]}]
    $encoder newPath $junction ROUTED
    $encoder addTechVia $via
    return $junction
}

# Each tie cell's output gets a Via1 and a Metal2 pad, the buffer's input the same, and a Metal2 wire
# from the buffer's pad, up or down and then along the row, joins the pad of the tie cell that the
# revision selects. The other tie cell's pad stays on a net of its own. A change of the Metal2 layer
# alone then flips the bit.
proc draw_revision_wires {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal2 [$tech findLayer Metal2]
    set via [$tech findVia $::revision_via]
    set drawn 0
    foreach prefix [revision_bits] {
        set buffer [$block findInst ${prefix}u_buffer]
        set bit_net [[$buffer findITerm A] getNet]
        lassign [pin_centre $buffer A] ax ay
        set chosen ""
        foreach cell {u_low u_high} pin {L_LO L_HI} {
            set tie [$block findInst $prefix$cell]
            set net [[$tie findITerm $pin] getNet]
            if {$net == "NULL" || [$net getWire] != "NULL" || [llength [$net getSWires]] > 0} {
                utl::error FLW 74 "[$tie getName] has no net or one that is wired already"
            }
            lassign [pin_centre $tie $pin] x y
            $net clearSpecial
            if {$net == $bit_net} {
                set chosen [list $x $y]
                continue
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            pad_with_via $encoder $metal2 $via $x $y
            $encoder end
        }
        if {$chosen == ""} {
            utl::error FLW 73 "the input of ${prefix}u_buffer is on neither tie cell"
        }
        lassign $chosen cx cy
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $bit_net]
        pad_with_via $encoder $metal2 $via $ax $ay
        $encoder newPath $metal2 ROUTED
        $encoder addPoint $ax $ay
        $encoder addPoint $ax $cy
        $encoder addPoint $cx $cy
        pad_with_via $encoder $metal2 $via $cx $cy
        $encoder end
        incr drawn
    }
    utl::report "revision cells: $drawn bits wired on Metal2"
}

# the wiring goes while an ECO round places and routes; the nets stay held
proc erase_revision_wires {} {
    foreach net [revision_nets] {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setSpecial
    }
}

# Metal2 over each bit is kept from the detailed router, so that the other wire can be drawn there
# later. The placer reads such an obstruction over a cell as a fault, so it stands only while the
# router runs.
proc guard_revision_metal {} {
    set block [ord::get_db_block]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set ::revision_guards {}
    foreach prefix [revision_bits] {
        set low [$block findInst ${prefix}u_low]
        set buffer [$block findInst ${prefix}u_buffer]
        set x0 [[$low getBBox] xMin]
        lassign [pin_centre $buffer A] x1
        set y [[$low getBBox] yMin]
        lappend ::revision_guards [odb::dbObstruction_create $block $metal2 [expr {$x0 - [um 0.12]}] [expr {$y + [um 0.3]}] \
            [expr {$x1 + [um 0.355]}] [expr {$y + [[$low getBBox] dy] - [um 0.3]}]]
    }
}

proc release_revision_metal {} {
    foreach obstruction $::revision_guards {
        odb::dbObstruction_destroy $obstruction
    }
    set ::revision_guards {}
}
