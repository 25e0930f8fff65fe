source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl
source $flow_dir/clocks.tcl

open_timed_stage 9_repaired
phase_margins
set reports $build/reports

# the revision cells' nets are kept from the routers
mark_revision_nets
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the route must end without overflow, so congestion stops the stage here
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_iterations -verbose
estimate_parasitics -global_routing
foreach corner $corners {
    utl::report [format "routed globally at %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# repair on the global routes, then the final route of the repaired netlist
repair_design
set_power_domains
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_power_domains
detailed_placement

# once more on new routes, since legalization moves some of the repaired cells far
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_power_domains
detailed_placement
check_placement -verbose

# the final route of the repaired netlist; the router writes its report only where it overflows
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_iterations -verbose

estimate_parasitics -global_routing
foreach corner $corners {
    utl::report [format "repaired on global routes at %s: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
write_guides $build/10_groute.guide

# the report lists every gcell edge over its capacity; detailed routing starts only from a route without one
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set congestion [open $reports/congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $congestion
}
utl::report "global route: $overflow gcell edges over capacity"

save_stage 10_groute
if {$overflow > 0} {
    utl::error FLW 50 "global routing overflows on $overflow gcell edges, listed in reports/congestion.rpt"
}
