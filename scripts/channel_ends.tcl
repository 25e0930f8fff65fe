# use of the routing tracks where the global routes leave the macro channels and cross the gaps
# between macros side by side, from the stage's guides
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/settings/route.tcl

set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# cuts: name, direction of the wires that cross, fixed coordinate and span
lassign [macro_box *CS0.u_macro] cs0_x0 cs0_y0 cs0_x1 cs0_y1
lassign [macro_box *CS1.u_macro] cs1_x0 - cs1_x1 -
lassign [macro_box *CS2.u_macro] - cs2_y0 cs2_x1 cs2_y1
lassign [macro_box *CS3.u_macro] cs3_x0 - cs3_x1 -
lassign [macro_box *LLR0.u_macro] llr0_x0 llr0_y0 llr0_x1 llr0_y1
lassign [macro_box *LLR1.u_macro] llr1_x0 - llr1_x1 -
lassign [macro_box *POST0.u_macro] - post_y0 - post_y1
set cuts [list \
    "north channel, west end" horizontal $cs0_x0 $cs2_y1 $cs0_y0 \
    "north channel, east end" horizontal [expr {max($cs1_x1, $cs3_x1)}] $cs2_y1 $cs0_y0 \
    "south channel, west end" horizontal $llr0_x0 $llr0_y1 $post_y0 \
    "south channel, east end" horizontal $llr1_x1 $llr0_y1 $post_y0 \
    "north gap, count store" vertical [expr {($cs0_y0 + $cs0_y1) / 2}] $cs0_x1 $cs1_x0 \
    "north gap, lower row" vertical [expr {($cs2_y0 + $cs2_y1) / 2}] $cs2_x1 $cs3_x0 \
    "south gap, LLR buffer" vertical [expr {($llr0_y0 + $llr0_y1) / 2}] $llr0_x1 $llr1_x0 \
    "south gap, posterior buffer" vertical [expr {($post_y0 + $post_y1) / 2}] $llr0_x1 $llr1_x0]

set adjustment [dict create {*}$route_adjustments]
set layers [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] == "ROUTING" && [dict exists $adjustment [$layer getName]]} {
        dict set layers [$layer getName] [list [string tolower [$layer getDirection]] [dbu_to_um [$layer getPitch]]]
    }
}

# nets whose guide on a layer of the cut's direction crosses it
set crossing [dict create]
set guides [open $build/$stage.guide]
set net ""
while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net [lindex $fields 0]
        continue
    }
    if {[llength $fields] != 5 || ![dict exists $layers [lindex $fields 4]]} {
        continue
    }
    lassign $fields x0 y0 x1 y1 layer
    lassign [list [dbu_to_um $x0] [dbu_to_um $y0] [dbu_to_um $x1] [dbu_to_um $y1]] x0 y0 x1 y1
    set direction [lindex [dict get $layers $layer] 0]
    foreach {name cut at from to} $cuts {
        if {$cut != $direction} {
            continue
        }
        if {$cut == "horizontal" && $x0 < $at && $x1 > $at && $y1 > $from && $y0 < $to} {
            dict set crossing $name $layer $net 1
        } elseif {$cut == "vertical" && $y0 < $at && $y1 > $at && $x1 > $from && $x0 < $to} {
            dict set crossing $name $layer $net 1
        }
    }
}
close $guides

set report [open $build/reports/channel_ends.txt w]
puts $report [format "%-30s %-8s %8s %8s %8s" cut layer nets tracks use_pct]
foreach {name cut at from to} $cuts {
    dict for {layer properties} $layers {
        lassign $properties direction pitch
        if {$direction != $cut} {
            continue
        }
        set nets [expr {[dict exists $crossing $name $layer] ? [dict size [dict get $crossing $name $layer]] : 0}]
        set tracks [expr {int(($to - $from) / $pitch * (1 - [dict get $adjustment $layer]))}]
        puts $report [format "%-30s %-8s %8d %8d %8.1f" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
close $report
puts [read [open $build/reports/channel_ends.txt]]
