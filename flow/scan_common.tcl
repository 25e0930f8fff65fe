# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input == "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input == "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_tie {inst} {
    return [string match *tie* [[$inst getMaster] getName]]
}

# the first stage of a synchronizer, by the register name inside the synchronizer wrappers
proc is_first_stage {inst} {
    return [regexp $::sync_first_stage [$inst getName]]
}

# the scan data pin that a net feeds, also behind buffers and inverters that repair put in, where
# repair at high effort can route it through a functional net's inverter and its fanout buffers
proc scan_load {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD"} {
            return $iterm
        }
    }
    if {$depth > 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName] - kind]} {
            set output [[$iterm getInst] findITerm [expr {$kind == "buf" ? "X" : "Y"}]]
            set found [scan_load [$output getNet] [expr {$depth + 1}]]
            if {$found != ""} {
                return $found
            }
        }
    }
    return ""
}
