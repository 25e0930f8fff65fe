source [file dirname [info script]]/common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# The parasitics are read ahead of the constraints, as sign-off reads them, because the port budgets
# take the clock arrival of the extracted tree when the constraints are read.
read_corner_libraries $corner
read_db $build/final.odb
read_spef $::env(HANDOFF_SIGNOFF)/parasitics/[dict get $cell_corners $corner].spef
set ::clock_tree_built 1
read_sdc constraints/ppmd_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $work/ppmd_${mode}_$corner.reference.sdc

# early and late arrival of the rising clock edge at a reference pin
proc pin_arrival {pin clock} {
    if {![dict exists $::arrivals $pin]} {
        with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
            utl::error FLW 60 "no rising arrival of $clock at $pin"
        }
        dict set ::arrivals $pin [list $early $late]
    }
    return [dict get $::arrivals $pin]
}

# the capture clock at an output as its worst path takes it, reconvergence credit included; paths
# under a bound that ignores the clock latency take no reference pin and are left out
proc output_capture {port side} {
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 20 -endpoint_path_count 20 -sort_by_slack] {
        if {[$path is_path_delay]} {
            continue
        }
        set ::credit [expr {max($::credit, abs([$path check_crpr]) * 1e9)}]
        return [expr {([$path target_clk_delay] + [$path check_crpr]) * 1e9}]
    }
    return ""
}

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
# each such output gets the bound less the capture time that its delay has taken on.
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

# Each port delay against a reference pin becomes a number against the clock at its port. An input
# takes the early or late arrival at the pin, as the timer does. At an output the timer also gives
# back the pessimism of the clock path that the launching register shares with the pin, which a
# number cannot carry, so each output takes its worst path's capture time with that credit. An
# output that no path reaches takes the pin's arrival on the capture side.
set arrivals [dict create]
set credit 0.0
set moved 0
set bounds {}
set async_inputs [async_inputs]
set source [open $work/ppmd_${mode}_$corner.reference.sdc]
set sdc [open $out/sdc/ppmd_${mode}_$corner.sdc w]
puts $sdc "# mode $mode, corner $corner"
while {[gets $source line] >= 0} {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line - command direction delay head pin tail]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $head - clock] || [string match "*-clock_fall*" $line]} {
            utl::error FLW 61 "port delay of a form that cannot be moved: $line"
        }
        set late [regexp { -max } " $head "]
        if {!$late && ![regexp { -min } " $head "]} {
            utl::error FLW 62 "port delay without -min or -max: $line"
        }
        lassign [pin_arrival $pin $clock] early_arrival late_arrival
        if {$direction == "input"} {
            set delay [expr {$delay + ($late ? $late_arrival : $early_arrival)}]
        } else {
            if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $tail - port]} {
                utl::error FLW 64 "output delay on more than one port: $line"
            }
            set capture [output_capture $port [expr {$late ? "max" : "min"}]]
            if {$capture == ""} {
                set capture [expr {$late ? $early_arrival : $late_arrival}]
            }
            set delay [expr {$delay - $capture}]
            if {$late} {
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

dict for {pin times} $arrivals {
    utl::report [format "standalone sdc: %s %s, reference pin %s at %.4f early and %.4f late" $mode $corner $pin {*}$times]
}
utl::report [format "standalone sdc: %s %s, %d port delays as numbers, outputs with up to %.4f ns of reconvergence credit" $mode $corner $moved $credit]
