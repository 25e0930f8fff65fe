source [file dirname [info script]]/common.tcl
source $flow_dir/settings/route.tcl

read_db $build/final.odb
set block [ord::get_db_block]

# domain of every cell by its supply, held against its fence
array set switched {}
set pd_cells {}
set ao_count 0
set fill_count 0
foreach inst [$block getInsts] {
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "POWER"} {
            lappend supplies [expr {[$iterm getNet] == "NULL" ? "none" : [[$iterm getNet] getName]}]
        }
    }
    set supplies [lsort -unique $supplies]
    set fence [group_name $inst]
    if {$supplies ni {VDD_PD VDD_AO}} {
        utl::error FLW 80 "[$inst getName] is supplied by [join $supplies {, }]"
    }
    if {($supplies == "VDD_PD") != ($fence == "PD")} {
        utl::error FLW 80 "[$inst getName] is on $supplies but stands in the fence $fence"
    }
    if {$supplies == "VDD_PD"} {
        set switched([$inst getName]) 1
    }
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    } elseif {$supplies == "VDD_PD"} {
        lappend pd_cells $inst
    } else {
        incr ao_count
    }
}
utl::report "handoff upf: [llength $pd_cells] cells on VDD_PD, $ao_count on VDD_AO, $fill_count fill cells, which the netlist leaves out"

proc is_switched {inst} {
    return [info exists ::switched([$inst getName])]
}

# the clamp's enable back through buffers and inverters to the gate that makes it
proc enable_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {[set driver [$net getFirstOutput]] != "NULL"} {
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName] - kind]} {
            break
        }
        if {[is_switched $cell]} {
            utl::error FLW 81 "the clamp enable passes [$cell getName] on VDD_PD"
        }
        if {$kind == "inv"} {
            incr inversions
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$driver != "NULL" && [is_switched [$driver getInst]]} {
        utl::error FLW 81 "the clamp enable comes from [[$driver getInst] getName] on VDD_PD"
    }
    return [list $net $inversions]
}

# every net from a switched driver to an always-on load ends in a clamp; an AND clamps to 0 while
# its enable is low, an OR to 1 while it is high
set clamped [dict create 0 {} 1 {}]
set enable_nets {}
set active_levels {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![is_switched [$driver getInst]]} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        utl::error FLW 82 "[$net getName] runs from VDD_PD to a port"
    }
    set port "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    foreach load [$net getITerms] {
        set clamp [$load getInst]
        if {![$load isInputSignal] || [is_switched $clamp]} {
            continue
        }
        set master [[$clamp getMaster] getName]
        # an antenna diode has no gate, so a switched net may reach one on the always-on side unclamped
        if {$master == $::antenna_master} {
            continue
        }
        if {![regexp {^sg13g2_(and|or)2_} $master - function]} {
            utl::error FLW 82 "[$net getName] runs from VDD_PD to [$clamp getName] ($master), which is no clamp"
        }
        set value [expr {$function == "or" ? 1 : 0}]
        foreach iterm [$clamp getITerms] {
            if {[$iterm isInputSignal] && $iterm != $load} {
                lassign [enable_source $iterm] source inversions
            }
        }
        lappend enable_nets $source
        lappend active_levels [expr {$value ^ ($inversions & 1)}]
        dict lappend clamped $value [list [$clamp getName] $port]
    }
}
set enable_nets [lsort -unique $enable_nets]
set active_levels [lsort -unique $active_levels]
if {[llength $enable_nets] != 1 || [llength $active_levels] != 1} {
    utl::error FLW 83 "the clamps have the enables [lmap net $enable_nets {$net getName}] active at [join $active_levels { and }]"
}
# The RTL makes the enable in one cell of its own, u_clamp_enable, so that its net keeps the name
# clamp_enable through synthesis and layout. The UPF names the net that the trace found, whatever it
# is called, and the view check holds that name.
set enable_net [lindex $enable_nets 0]
set enable [$enable_net getName]
set sense [expr {$active_levels ? "high" : "low"}]
set enable_driver [$enable_net getFirstOutput]
set enable_cell [expr {$enable_driver == "NULL" ? "no cell" : "[[$enable_driver getInst] getName] ([[[$enable_driver getInst] getMaster] getName])"}]
utl::report "handoff upf: [llength [dict get $clamped 0]] clamps to 0, [llength [dict get $clamped 1]] to 1, enabled by $enable $sense from $enable_cell"

# Second supply pins of the memories. They are named as the kit's LEF names them (VDDARRAY!), like
# the supply netlist, although the kit's Liberty leaves out the '!'.
set array_pins {}
foreach inst $pd_cells {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] == "POWER" && [string trimright $pin !] != "VDD"} {
            lappend array_pins "[$inst getName]/$pin"
        }
    }
}
utl::report "handoff upf: [llength $array_pins] memory array pins on VDD_PD"

proc write_list {channel names} {
    foreach name [lsort $names] {
        puts $channel "    [list $name]"
    }
}

proc write_isolation {channel name value} {
    set pairs [lsort -index 1 [dict get $::clamped $value]]
    puts $channel "set_isolation $name -domain PD -applies_to outputs -clamp_value $value -location parent \\"
    puts $channel "    -isolation_supply ao_supply -isolation_signal [list $::enable] -isolation_sense $::sense -elements {"
    write_list $channel [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
    puts $channel "} -instance {"
    foreach pair $pairs {
        puts $channel "    [list $pair]"
    }
    puts $channel "}"
}

set upf [open $::env(HANDOFF_DIR)/ppmd.upf w]
puts $upf "upf_version 2.1

# Written by flow/handoff_upf.tcl from the final database. Every object is named as in the flat
# netlist ppmd.v, with the brackets of its names escaped.

# supplies
create_supply_port VDD_AO
create_supply_port VDD_PD
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_PD
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_PD -ports VDD_PD
connect_supply_net VSS -ports VSS

create_supply_set ao_supply -function {power VDD_AO} -function {ground VSS}
create_supply_set pd_supply -function {power VDD_PD} -function {ground VSS}

# domains
create_power_domain AO -include_scope -supply {primary ao_supply}
create_power_domain PD -supply {primary pd_supply} -elements {"
write_list $upf [lmap inst $pd_cells {$inst getName}]
puts $upf "}

# memory arrays
connect_supply_net VDD_PD -pins {"
write_list $upf $array_pins
puts $upf "}

# VDD_PD is switched off by the board, so the block holds no power switch.

# supply states
add_port_state VDD_AO -state {on 1.2}
add_port_state VDD_PD -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0}

create_pst ppmd_states -supplies {VDD_AO VDD_PD VSS}
add_pst_state run -pst ppmd_states -state {on on ground}
add_pst_state datapath_off -pst ppmd_states -state {on off ground}

# isolation
# The clamps are in the netlist already, so each strategy names its own with -instance and no
# isolation cell is to be added. Their enable is the net that the netlist makes from POWER.CLAMP
# and test_mode, $enable from $enable_cell.
"
write_isolation $upf pd_clamp_low 0
puts $upf ""
write_isolation $upf pd_clamp_high 1
close $upf
utl::report "handoff upf: $::env(HANDOFF_DIR)/ppmd.upf written"
