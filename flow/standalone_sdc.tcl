source [file dirname [info script]]/common.tcl

# constraint file, such as func, or func_125 for the 125 MHz grade
set set_name $::env(HANDOFF_SET)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# The parasitics are read ahead of the constraints, as sign-off reads them, because the port budgets
# take the clock arrival of the extracted tree when the constraints are read.
read_corner_libraries $corner
read_db $build/final.odb
read_spef $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef
set ::clock_tree_built 1
read_sdc constraints/ppmd_$set_name.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $work/ppmd_${set_name}_$corner.reference.sdc

# inputs under a bound that ignores the clock latency
proc async_inputs {} {
    set found {}
    foreach port [all_inputs] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10 -sort_by_slack] {
            if {[$path is_path_delay] && [$path target_clk_delay] == 0} {
                lappend found [get_full_name $port]
                break
            }
        }
    }
    return $found
}

# A bound from those inputs to an output counts the output's delay, but not the reference pin, so
# each such output gets the bound less the mean arrival that its delay has taken on.
proc output_bounds {port delay} {
    set sources {}
    set required ""
    foreach input $::async_inputs {
        set path [lindex [find_timing_paths -from [get_ports $input] -to [get_ports $port] -path_delay max -group_path_count 1] 0]
        if {$path != "" && [$path is_path_delay]} {
            set time [expr {[$path required] * 1e9}]
            if {$required != "" && abs($time - $required) > 1e-6} {
                utl::error FLW 70 "bounds of more than one value end at $port"
            }
            lappend sources $input
            set required $time
        }
    }
    if {$sources == ""} {
        return {}
    }
    return [list [format "set_max_delay -ignore_clock_latency %.6f -from \[get_ports {%s}\] -to \[get_ports {%s}\]" \
        [expr {$required + $delay}] [join $sources] $port]]
}

# Each port delay against a reference pin becomes a number against the clock at its port, moved by
# the clock's mean arrival at its registers, where the budgets count from. A timer counts from the
# pin's own late or early arrival instead, and may credit an output with the clock path that the pin
# shares with the launching register, which no register of the chip shares.
set means [dict create]
foreach clock [all_clocks] {
    set mean [mean_clock_arrival [get_name $clock]]
    if {$mean <= 0} {
        utl::error FLW 60 "no clock tree arrival for [get_name $clock]"
    }
    dict set means [get_name $clock] $mean
}
set moved 0
set bounds {}
set async_inputs [async_inputs]
set source [open $work/ppmd_${set_name}_$corner.reference.sdc]
set sdc [open $out/sdc/ppmd_${set_name}_$corner.sdc w]
puts $sdc "# constraints/ppmd_$set_name.sdc, corner $corner"
dict for {clock mean} $means {
    puts $sdc [format "# port delays of %s count from %.6f ns, its mean arrival at the registers" $clock $mean]
}
while {[gets $source line] >= 0} {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line - command direction delay head pin tail]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $head - clock] || [string match "*-clock_fall*" $line]} {
            utl::error FLW 61 "port delay of a form that cannot be moved: $line"
        }
        if {$direction == "input"} {
            set delay [expr {$delay + [dict get $means $clock]}]
        } else {
            if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $tail - port]} {
                utl::error FLW 64 "output delay on more than one port: $line"
            }
            set delay [expr {$delay - [dict get $means $clock]}]
            if {![regexp { -min } " $head "]} {
                lappend bounds {*}[output_bounds $port $delay]
            }
        }
        set line [format "%s %.6f %s %s" $command $delay $head $tail]
        incr moved
    }
    if {[regexp {reference_pin|^source |^proc } $line]} {
        utl::error FLW 63 "line left that needs the design or a script: $line"
    }
    puts $sdc $line
}
close $source

if {[llength $bounds] > 0} {
    puts $sdc "# bounds that ignore the clock latency, at outputs whose delays now include it"
    puts $sdc [join $bounds \n]
}
close $sdc

dict for {clock mean} $means {
    utl::report [format "standalone sdc: %s %s, mean arrival of %s at %.4f" $set_name $corner $clock $mean]
}
utl::report [format "standalone sdc: %s %s, %d port delays as numbers" $set_name $corner $moved]
