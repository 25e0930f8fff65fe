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

# Pins stand where release 1.2 has them, so that the chip can take this layout in its place. The
# list comes from that release's final DEF (scripts/pin_list.py).
proc place_ports {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set list [open $::flow_dir/pins_release_1.2.txt]
    set placed [dict create]
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign $line name layer x y x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm == "NULL"} {
            utl::error FLW 96 "the pin list names $name, which the design lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        dict set placed $name 1
    }
    close $list
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            utl::error FLW 97 "[$bterm getName] is not in the pin list"
        }
    }
    utl::report "pins: [dict size $placed] placed from the pin list"
}
