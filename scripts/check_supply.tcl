# fails on a supply pin that is open or on the wrong supply, and on a supply net whose grid is broken
source [file dirname [info script]]/../flow/common.tcl

read_db $build/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

set faults 0
foreach inst [$block getInsts] {
    set group [group_name $inst]
    set power [expr {$group == "PD" ? "VDD_PD" : "VDD_AO"}]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set want [expr {$type == "POWER" ? $power : "VSS"}]
        if {$net == "NULL" || [$net getName] != $want} {
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] in [expr {$group == "" ? "no domain" : $group}] is on [expr {$net == "NULL" ? "nothing" : [$net getName]}], not $want"
            incr faults
        }
    }
}
# cells join the rails only once they are legal
set options {}
if {![info exists ::env(CHECK_LEGAL)] || !$::env(CHECK_LEGAL)} {
    set options -floorplanning
}
foreach net {VDD_PD VDD_AO VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
        puts "supply: $net grid fails: $message"
        incr faults
    }
}
puts "supply: $faults faults"
if {$faults > 0} {
    exit 1
}
