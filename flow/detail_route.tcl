source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/decaps.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl

open_timed_stage 10_groute
set reports $build/reports

proc route_detailed {args} {
    guard_revision_metal
    detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer -verbose 1 {*}$args
    release_revision_metal
}

# decoupling cells in a step of their own, ahead of the router
place_decaps decap_
check_placement -verbose

route_detailed

# antennas: diodes where the routed wires break the ratio; the router puts in diodes of its own too.
# Every diode then takes the domain of its net, and the router runs again on the nets they touch.
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
utl::report "antennas: [llength $diodes] diodes inserted"
set_power_domains
detailed_placement
route_detailed

# a router without a bridge-only cure leaves these rounds to diodes
if {![info exists ::bridge_route_options]} {
    set ::bridge_route_options {}
}

# The router's own diodes take their net's domain as well. One that it put outside that domain's
# region is moved into it, and its net is routed again, curing what is left by metal bridges alone:
# the router's cure would put a new diode beside the same pin, outside the domain again, since the
# pin that needs it is a switched cell's input on an always-on net.
for {set round 0} {$round < 3} {incr round} {
    set_power_domains
    if {![catch {check_placement}]} {
        break
    }
    utl::report "antennas: a diode stands outside its domain, placed and routed again"
    detailed_placement
    route_detailed {*}$::bridge_route_options
}
set violations [check_antennas -report_file $reports/antennas.rpt]
utl::report "antennas: $violations nets in violation after routing"

place_filler
draw_revision_wires

save_stage 11_routed
