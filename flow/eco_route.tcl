# The nets of the patch, routed in a scratch session from the patched DEF. Every other net is made
# special there, with its wiring as special wiring, so that the router reads it as fixed and routes
# only the patch's nets; their wiring is then spliced into the patched DEF.
source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl

set reports $build/reports
read_views
read_def $build/13_patched.def
set block [ord::get_db_block]

set file [open $reports/eco_route_nets.txt]
set route_nets [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    dict set route_nets $name 1
}
close $file

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::report "eco route: $held nets held with $shapes shapes, [dict size $route_nets] to route"

foreach name [dict keys $route_nets] {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net isSpecial] || [$net getWire] != "NULL"} {
        utl::error FLW 211 "$name is not an unwired net of the patched layout"
    }
}

# The revision bits' Metal2 stays free for a later change. Their own wiring lies under the guard, and
# stays in the patched DEF as drawn, so it leaves the scratch session while the guard stands.
foreach net [revision_nets] {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
guard_revision_metal

# Metal1 and the top metals stay as they are: the nets run on Metal2 to Metal5 and reach their pins
# by a Via1 that stands inside the pin, so that the Metal1 mask keeps its shapes, and antennas are
# mended by bridges on other layers, never by diodes or buffers.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-$top_signal_layer 0.0
global_route -congestion_iterations $route_congestion_iterations -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer \
    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 -bridge_antennas -no_timing -verbose 1

set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach name [dict keys $route_nets] {
    $iterator begin [[$block findNet $name] getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] != $metal2} {
            continue
        }
        set box [$shape getBox]
        foreach guard $::revision_guards {
            set area [$guard getBBox]
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                utl::error FLW 212 "$name runs on the Metal2 kept for the revision bits"
            }
        }
    }
}
release_revision_metal

# only the routed nets are read from here: the held nets' special wiring goes before the DEF is written
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $build/13_scratch.def
