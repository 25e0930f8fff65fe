set flow_dir [file dirname [info script]]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/domains.tcl
source $flow_dir/pins.tcl

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

proc read_libraries {} {
    read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    }
}

# the stages from the clock tree on are timed at both corners; the SRAMs' fast view is the one at -55 C
set corners {slow fast}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_corner_libraries {{corners ""}} {
    if {$corners == ""} {
        set corners $::corners
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
        foreach macro $::env(MACROS) {
            read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_[dict get $::macro_corners $corner].lib
        }
    }
}

proc read_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc open_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# a stage behind the clock tree: both corners, and port budgets counted from the tree's mean arrival
proc open_timed_stage {stage} {
    read_corner_libraries
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc save_stage {stage} {
    write_db $::build/$stage.odb.tmp
    write_def $::build/$stage.def.tmp
    file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
    file rename -force $::build/$stage.def.tmp $::build/$stage.def
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
