# one supply pin a net in place of the power grid stage's taps, each tap a port of it; returns the
# taps of each net as {layer x0 y0 x1 y1}
proc merge_supply_pins {names} {
    set block [ord::get_db_block]
    set taps [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net == "NULL"} {
            utl::error FLW 65 "no supply net $name"
        }
        set boxes {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBTerm_destroy $bterm
        }
        if {[llength $boxes] == 0} {
            utl::error FLW 65 "$name has no taps"
        }
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        foreach box $boxes {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$box
            $bpin setPlacementStatus FIRM
        }
        dict set taps $name [lmap box $boxes {concat [[lindex $box 0] getName] [lrange $box 1 end]}]
    }
    return $taps
}
