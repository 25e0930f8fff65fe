source [file dirname [info script]]/common.tcl
source $flow_dir/supply_pins.tcl

# One corner a session, since with several corners loaded the fast view takes the slow clock to
# output. The constraints are the standalone ones of the corner without their driving cells, which
# would count a port's driver into every arc. The models are written from the 115 MHz files. An arc
# does not depend on the clock period, so the 125 MHz grade takes the same models with its own
# standalone constraints.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set library $::env(HANDOFF_LIB)
read_corner_libraries $corner
read_db $build/final.odb
merge_supply_pins {VDD_PD VDD_AO VSS}
read_spef $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $library -cell_name ppmd $out/lib/$library.lib

# The bound on the asynchronous inputs ignores the clock latency, but the model counts each input
# against the clock at its port and so takes the capture latency off the setup arc. Those arcs get
# the latency back, row by row at the clock slew of the row, so that the bound reads at the block's
# edge as it does inside it. In test mode a reset clears every register of its side directly, and
# its arc to a clock gets the latency of the register that ends its worst path. Where a register with
# an earlier clock is the model's worst, the arc comes out tighter than flat timing by the difference.
proc ignores_latency {path} {
    return [expr {[$path is_path_delay] && [$path target_clk_delay] == 0}]
}

set async_inputs {}
foreach port [all_inputs] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10 -sort_by_slack] {
        if {[ignores_latency $path]} {
            lappend async_inputs $port
            break
        }
    }
}
set captures [dict create]
foreach clock [all_clocks] {
    set registers [all_registers -clock $clock]
    foreach port $async_inputs {
        foreach path [find_timing_paths -from $port -to $registers -path_delay max -group_path_count 10 -sort_by_slack] {
            set capture [$path target_clk_path]
            if {[ignores_latency $path] && $capture != "NULL"} {
                dict set captures [list [get_full_name $port] [get_name $clock]] [get_full_name [$capture pin]]
                break
            }
        }
    }
}

set lib_file $out/lib/$library.lib
set source [open $lib_file]
set lines [split [read $source] \n]
close $source

# clock slews of the first index of each table template
set templates [dict create]
set template ""
set variable ""
foreach line $lines {
    regexp {lu_table_template\((\S+)\)} $line - template
    regexp {variable_1 : (\S+);} $line - variable
    if {[regexp {index_1\("([^"]+)"\)} $line - values] && $variable == "related_pin_transition"} {
        dict set templates $template [split $values ,]
    }
}

# early arrival at the capture register for a clock slew at the clock's port
proc capture_arrival {pin clock slew} {
    set_input_transition $slew [get_ports [get_property [get_clocks $clock] sources]]
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\(\\S+ \\^\\) r (\[-0-9.\]+):" $text - early]} {
        utl::error FLW 69 "no rising arrival at $pin"
    }
    return $early
}

proc shift_values {line shift} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line - head numbers tail]} {
        return $line
    }
    set values [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}]
    return "$head[join $values ,]$tail"
}

set pin ""
set related ""
set setup 0
set shifted [dict create]
set edited {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line - pin]} {
        set setup 0
    } elseif {[regexp {^    \}} $line]} {
        set pin ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line - related]} {
        set setup 0
    } elseif {[regexp {timing_type : (\S+);} $line - type]} {
        set arc [list $pin $related]
        set setup [expr {$type == "setup_rising" && [dict exists $captures $arc]}]
    } elseif {[regexp {^      \}} $line]} {
        set setup 0
        set related ""
    } elseif {$setup && [regexp {_constraint\((\S+)\)} $line - template]} {
        if {![dict exists $templates $template]} {
            utl::error FLW 68 "setup arc of $pin to $related without a clock slew index"
        }
        set register [dict get $captures $arc]
        set shifts [lmap slew [dict get $templates $template] {capture_arrival $register $related $slew}]
        set row 0
    } elseif {$setup && [string match {*"*} $line]} {
        set line [shift_values $line [lindex $shifts $row]]
        incr row
        dict set shifted $arc [list [lindex $shifts 0] [lindex $shifts end]]
    }
    lappend edited $line
}
dict for {arc register} $captures {
    if {![dict exists $shifted $arc]} {
        utl::error FLW 68 "no setup arc of [join $arc { to }] in the model"
    }
    utl::report [format "timing model: %s setup arcs to %s moved by the latency of %s, %.4f to %.4f ns" \
        {*}$arc $register {*}[dict get $shifted $arc]]
}
set lib [open $lib_file w]
puts -nonewline $lib [join $edited \n]
close $lib
