# fails on a macro that is unplaced, off the core or the manufacturing grid, turned, or too close to another
source [file dirname [info script]]/../flow/common.tcl

read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [um $macro_halo]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults 0
proc fault {text} {
    puts "illegal macro: $text"
    incr ::faults
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fault "$name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        if {$other == $inst} {
            continue
        }
        set near [$other getBBox]
        if {[$box xMin] - $halo < [$near xMax] && [$near xMin] < [$box xMax] + $halo &&
            [$box yMin] - $halo < [$near yMax] && [$near yMin] < [$box yMax] + $halo} {
            fault "$name lies within its halo of [$other getName]"
        }
    }
}
puts "macros: [llength $macros] checked, $faults faults"
if {[llength $macros] != 12 || $faults > 0} {
    exit 1
}
