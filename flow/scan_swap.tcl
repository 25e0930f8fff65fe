source [file dirname [info script]]/common.tcl
source $flow_dir/settings/scan.tcl

open_stage 2_floorplan
set block [ord::get_db_block]

# mux-D twins of the flip-flops, made anew under the same names since their pins differ;
# the scan data pins stay open until the chains are stitched
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
        set name [$inst getName]
        set group [$inst getGroup]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
        foreach {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        $group addInst $twin
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $master]} {
        utl::warn FLW 10 "[$inst getName] ($master) has no scan twin"
        incr left
    }
}
utl::report "scan: $swapped flip-flops swapped, $left left without a twin"
if {$left > 0} {
    utl::error FLW 11 "$left flip-flops have no scan twin"
}

# Every clock gate's test enable joins the scan enable net as the twins' enables do. Synthesis
# buffers the port for the gates, and those buffers would stand at the border of the switched
# domain, held there and out of reach of the enable's tree.
set gates 0
set dropped {}
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    while {$net != $enable} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 12 "the test enable of [$inst getName] comes from [$net getName], not from scan_en"
        }
        lappend dropped [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $pin connect $enable
    incr gates
}
set removed 0
set dropped [lsort -unique $dropped]
while {[llength $dropped] > 0} {
    set kept {}
    foreach buffer $dropped {
        set output [[$buffer findITerm X] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        } else {
            lappend kept $buffer
        }
    }
    if {[llength $kept] == [llength $dropped]} {
        break
    }
    set dropped $kept
}
utl::report "scan: $gates clock gates take scan_en directly, $removed buffers removed"

save_stage 3_scan
