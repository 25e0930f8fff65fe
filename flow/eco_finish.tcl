# The spliced layout as the stage's database: supplies joined again by domain, the wiring checked,
# parasitics extracted as sign-off takes them, and timing at both corners.
source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clocks.tcl

set reports $build/reports
read_corner_libraries
read_views
read_def $build/13_spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

# DEF keeps the fences' members but not each cell's supply pins
set vdd_pd [$block findNet VDD_PD]
set vdd_ao [$block findNet VDD_AO]
set vss [$block findNet VSS]
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group == "NULL"} {
        utl::error FLW 213 "[$inst getName] is in no power domain"
    }
    set supply [expr {[$group getName] == "PD" ? $vdd_pd : $vdd_ao}]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect $supply }
            GROUND { $iterm connect $vss }
        }
    }
}

# the router's own check of the whole layout, which routes nothing
detailed_route -check_only -output_drc $reports/eco_check_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

extract_stage 13_init_irq
proc worst {kind} {
    set slack 1e9
    foreach corner $::corners {
        set slack [expr {min($slack, [sta::worst_slack $kind -scene $corner])}]
    }
    return $slack
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set patch_nets [get_nets eco_*]
report_checks -path_delay max -through $patch_nets -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -through $patch_nets -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/eco_hold.rpt
utl::report [format "init irq: worst setup slack %.3f ns, worst hold slack %.3f ns and %d pins over a limit" [worst -max] [worst -min] $misses]

# the data, scan, scan-enable and reset pins of the flip-flops that the patch used, and every other
# flip-flop pin on a new net, each at its worst corner
set names {}
set file [open $reports/eco_spares.txt]
foreach line [split [read $file] "\n"] {
    lassign [split $line "\t"] inst master
    if {$master == "sg13g2_sdfrbpq_1"} {
        foreach pin {D SCD SCE RESET_B} {
            lappend names $inst/$pin
        }
    }
}
close $file
foreach net [get_nets eco_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match "sg13g2_sdfrbpq*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend names [get_full_name $pin]
        }
    }
}
set file [open $reports/eco_flop_pins.txt w]
puts $file [format "%-64s %9s %9s" pin setup_ns hold_ns]
set least_setup 1e9
set least_hold 1e9
foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "%-64s %9.3f %9.3f" $name $setup $hold]
    set least_setup [expr {min($least_setup, $setup)}]
    set least_hold [expr {min($least_hold, $hold)}]
}
close $file
utl::report [format "init irq: pins of the joined flip-flops: worst setup slack %.3f ns, worst hold slack %.3f ns" $least_setup $least_hold]

write_db $build/13_init_irq.odb
write_def $build/13_init_irq.def
write_verilog $build/13_init_irq.v
