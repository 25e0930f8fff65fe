source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/supply_pins.tcl

set out $::env(HANDOFF_DIR)
read_libraries
read_db $build/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set taps [merge_supply_pins {VDD_PD VDD_AO VSS}]
dict for {name boxes} $taps {
    utl::report "handoff: $name with [llength $boxes] ports"
}

# Metal1 to Metal5 are closed over the whole block. On the top layers only the straps are
# obstructed, and the taps are cut out of them, so that the chip's grid can land on the taps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/ppmd.occupied.lef

proc overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

# strap boxes of a layer, less the taps on it, which sit on the straps and span their width
proc strap_obstructions {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set tap_boxes {}
    foreach tap [concat {*}[dict values $::taps]] {
        if {[lindex $tap 0] == $layer_name} {
            lappend tap_boxes [lrange $tap 1 end]
        }
    }
    set boxes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] != $layer} {
                    continue
                }
                set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                foreach tap $tap_boxes {
                    lassign $tap u0 v0 u1 v1
                    set cut {}
                    foreach piece $pieces {
                        lassign $piece x0 y0 x1 y1
                        if {![overlaps $piece $tap]} {
                            lappend cut $piece
                            continue
                        }
                        if {$x0 < $u0} { lappend cut [list $x0 $y0 $u0 $y1] }
                        if {$u1 < $x1} { lappend cut [list $u1 $y0 $x1 $y1] }
                        if {$y0 < $v0} { lappend cut [list [expr {max($x0, $u0)}] $y0 [expr {min($x1, $u1)}] $v0] }
                        if {$v1 < $y1} { lappend cut [list [expr {max($x0, $u0)}] $v1 [expr {min($x1, $u1)}] $y1] }
                    }
                    set pieces $cut
                }
                lappend boxes {*}$pieces
            }
        }
    }
    return $boxes
}

# the written abstract with the top layers' obstructions in place of the whole outline
set units [$block getDbUnitsPerMicron]
set source [open $::env(HANDOFF_WORK)/ppmd.occupied.lef]
set lef [open $out/ppmd.lef w]
set skip 0
set straps_written 0
while {[gets $source line] >= 0} {
    if {[string match "# generated-by*" $line]} {
        continue
    }
    if {[regexp {^    LAYER (\S+) ;$} $line - layer_name]} {
        set skip [expr {$layer_name in {TopMetal1 TopMetal2}}]
    }
    if {[regexp {^  END$} $line]} {
        foreach layer_name {TopMetal1 TopMetal2} {
            set boxes [strap_obstructions $layer_name]
            if {[llength $boxes] == 0} {
                utl::error FLW 66 "no straps on $layer_name"
            }
            puts $lef "    LAYER $layer_name ;"
            foreach box $boxes {
                puts $lef [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {expr {double($value) / $units}}]]
            }
            utl::report "handoff: [llength $boxes] obstructions over the straps on $layer_name"
        }
        set skip 0
        set straps_written 1
    }
    if {!$skip} {
        puts $lef $line
    }
}
close $source
close $lef
if {!$straps_written} {
    utl::error FLW 66 "the abstract has no obstructions to replace"
}

# The sign-off run extracts once, with the kit's only rules, and scales the capacitance for its slow
# and fast corners. Its files of those two corners are the maximum and minimum RC parasitics.
foreach {side corner} {max slow min fast} {
    file copy -force $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef $out/ppmd_rc$side.spef
}

# netlists without fill, the second with the supplies
write_verilog -remove_cells $fill_cells $out/ppmd.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/ppmd_supplies.v
