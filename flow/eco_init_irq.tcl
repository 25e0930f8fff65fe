# interface revision 1.4 on release 1.5's routed layout: the INIT_DONE interrupt from spare cells,
# joined on Via1 to Via4 and Metal2 to Metal5. This step makes the connections and writes the patched
# layout with the wiring of every changed net removed; eco_route.tcl routes those nets.
source [file dirname [info script]]/common.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl

set base $::env(ECO_BASE)
set reports $build/reports
file mkdir $reports
read_views
read_db $base/final.odb
set block [ord::get_db_block]

# the patch: one row per cell, with its domain, the cell whose place it should be near, and its pins.
# IRQ_ENABLE[5] stands on an ungated clk_cfg leaf, as every spare flip-flop does, so it loads only
# when the settings gate is open (_0261_) and the write selects it (_0724_), as its neighbours do.
# A pin names an existing net, a new net (n_*), or keep, which leaves it on its spare tie. Each cell
# stands within 300 um of its loads, so the new VDD_PD cells by the strip sit in the cluster nearest
# to it (spare_pd_4), and the clear reaches its flip-flop further up through two of them.
set patch {
    irq_enable5   sg13g2_sdfrbpq_1 ao spare_ao_3_13 {D n_enable5_next Q n_enable5 CLK cfg}
    enable5_hold  sg13g2_a21oi_1   ao spare_ao_3_13 {A1 _0261_ A2 _0724_ B1 keep Y n_enable5_hold}
    enable5_load  sg13g2_mux2_1    ao spare_ao_3_13 {A0 net46613 A1 n_enable5 S n_enable5_hold X n_enable5_next}
    irq_clear5    sg13g2_sdfrbpq_1 ao spare_ao_3_13 {D n_clear5_next Q n_clear5 CLK cfg}
    clear5_write  sg13g2_nand2_1   ao spare_ao_3_13 {A net46613 B net58527 Y n_clear5_write}
    clear5_next   sg13g2_nor2_1    ao spare_ao_3_13 {A _0832_ B n_clear5_write Y n_clear5_next}
    status5_clamp sg13g2_and2_1    ao {u_regs.irq$_DFF_PP0_} {A n_status5 B clamp X n_status5_clamped}
    irq5_term     sg13g2_and2_1    ao {u_regs.irq$_DFF_PP0_} {A n_status5_clamped B n_enable5 X n_irq5}
    irq_next      sg13g2_or2_1     ao {u_regs.irq$_DFF_PP0_} {A _0897_ B n_irq5 X n_irq_next}
    read5_status  sg13g2_and2_1    ao {u_regs.axi_rdata[5]$_DFFE_PP0P_} {A net58529 B n_status5_clamped X n_read5_status}
    read5_select  sg13g2_a21oi_1   ao {u_regs.axi_rdata[5]$_DFFE_PP0P_} {A1 _0253_ A2 n_enable5 B1 n_read5_status Y n_read5_value_n}
    execute_n     sg13g2_inv_1     ao {u_regs.axi_rdata[5]$_DFFE_PP0P_} {A _0233_ Y n_execute_n}
    read5_term    sg13g2_nor2_1    ao {u_regs.axi_rdata[5]$_DFFE_PP0P_} {A n_read5_value_n B n_execute_n Y n_read5_term}
    read5_next    sg13g2_or2_1     ao {u_regs.axi_rdata[5]$_DFFE_PP0P_} {A net57621 B n_read5_term X n_read5_next}
    status5       sg13g2_sdfrbpq_1 pd spare_pd_4_5 {D n_status5_next Q n_status5 CLK core}
    clear5_n      sg13g2_inv_1     pd spare_pd_4_5 {A n_clear5 Y n_clear5_n}
    clear5_copy   sg13g2_nand2_1   pd spare_pd_4_5 {A n_clear5_n B n_clear5_n Y n_clear5_pd}
    clear5_seen   sg13g2_sdfrbpq_1 pd {u_datapath.st_irq[4]$_DFF_PN0_} {D n_clear5_pd Q n_clear5_seen CLK core}
    clear5_not    sg13g2_or2_1     pd spare_pd_11_1 {A n_clear5_n B n_clear5_seen X n_clear5_not}
    init_done_n   sg13g2_xnor2_1   pd {u_datapath.st_init_done$_DFF_PN0_} {A _0175_ B keep Y n_init_done_n}
    init_event    sg13g2_and2_1    pd {u_datapath.st_init_done$_DFF_PN0_} {A net49058 B n_init_done_n X n_init_event}
    status5_hold  sg13g2_a21oi_1   pd spare_pd_4_5 {A1 n_status5 A2 n_clear5_not B1 n_init_event Y n_status5_next_n}
    status5_next  sg13g2_nor2_1    pd spare_pd_4_5 {A n_status5_next_n B keep Y n_status5_next}
}

# what each cell does, for the list of used spares
set functions {
    irq_enable5   {register u_regs.irq_enable[5]}
    enable5_hold  {IRQ_ENABLE[5] keeps its value unless the settings gate is open and the write selects it}
    enable5_load  {IRQ_ENABLE[5] next value, write_data[5] or kept}
    irq_clear5    {register u_regs.cfg_irq_clear[5]}
    clear5_write  {write_data[5] and write_strobe[0]}
    clear5_next   {IRQ_STATUS[5] write-1-to-clear pulse}
    status5_clamp {clamp of IRQ_STATUS[5] to 0 while the datapath is isolated}
    irq5_term     {IRQ_STATUS[5] and IRQ_ENABLE[5]}
    irq_next      {irq next value with bit 5}
    read5_status  {IRQ_STATUS read of bit 5}
    read5_select  {bit 5 of IRQ_STATUS or IRQ_ENABLE, inverted}
    execute_n     {register access not executing}
    read5_term    {bit 5 of a register read}
    read5_next    {axi_rdata[5] next value with bit 5}
    status5       {register u_datapath.st_irq[5]}
    clear5_n      {cfg_irq_clear[5] inverted in the datapath}
    clear5_copy   {cfg_irq_clear[5] again, for irq_clear_seen[5]}
    clear5_seen   {register u_datapath.irq_clear_seen[5]}
    clear5_not    {no clear of IRQ_STATUS[5] this cycle}
    init_done_n   {STATUS.INIT_DONE inverted}
    init_event    {initial pass ends this cycle}
    status5_hold  {IRQ_STATUS[5] next value, inverted}
    status5_next  {IRQ_STATUS[5] next value}
}

# existing pins that move to a new net
set moves {
    {u_regs.irq$_DFF_PP0_} D n_irq_next
    {u_regs.axi_rdata[5]$_DFFE_PP0P_} D n_read5_next
}

# the revision byte goes from 0x13 to 0x14
set revision_value 0x14

# flip-flops of each tree and domain, whose leaves, resets, scan enables and chains a spare may join
set tree_members {
    cfg {u_regs.cfg_irq_clear[0]$_DFF_PP0_}
    core {u_datapath.st_irq[4]$_DFF_PN0_}
}
set domain_members {ao {^u_regs\.[^.]+$} pd {^u_datapath\.}}
set domain_chains {ao {14 15} pd {0 2 5 7 10}}
set fanout_limit 8

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# nearest pin of a net
proc net_distance {net xy} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [inst_xy [$iterm getInst]] $xy]
        if {$best == "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc is_flop {inst} {
    return [string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match "spare_*" [$inst getName]]
}

# nets on a pin of the flip-flops whose names match, spares left out
proc pin_nets {pattern pin} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst] || [is_spare $inst] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net != "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# a buffered tree's leaves: the nets named as the member's leaf is, but for the leaf's number
proc tree_leaves {member pin} {
    set block [ord::get_db_block]
    set leaf [[[$block findInst $member] findITerm $pin] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> suffix]} {
        utl::error FLW 200 "$member/$pin is on [$leaf getName], which is no tree leaf"
    }
    set nets {}
    foreach net [$block getNets] {
        if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> other] && $other == $suffix} {
            lappend nets $net
        }
    }
    return $nets
}

proc nearest_free_net {nets xy what} {
    set best ""
    foreach net $nets {
        if {[sinks $net] >= $::fanout_limit} {
            continue
        }
        set d [net_distance $net $xy]
        if {$best == "" || $d < [lindex $best 1]} {
            set best [list $net $d]
        }
    }
    if {$best == ""} {
        utl::error FLW 202 "no $what net with a free load near [dbu_to_um [lindex $xy 0]] [dbu_to_um [lindex $xy 1]]"
    }
    return [lindex $best 0]
}

# scan chains, traced forward from their first flip-flops through buffers and pairs of inverters,
# which the repairs put on some of the chains' nets
proc scan_successor {inst} {
    set queue [list [list [[$inst findITerm Q] getNet] 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net == "NULL" || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] == "SCD" && [is_flop $load] && !$inverted} {
                return $load
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[$load findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [list [[$load findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return NULL
}

proc read_chains {report} {
    set block [ord::get_db_block]
    set chains [dict create]
    set file [open $report]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] chain class length first last
        set inst [$block findInst [string map {\\ ""} $first]]
        if {$inst == "NULL"} {
            utl::error FLW 203 "chain $chain starts at $first, which is not in the layout"
        }
        set members {}
        while {$inst != "NULL"} {
            lappend members $inst
            set inst [scan_successor $inst]
        }
        if {[llength $members] != $length} {
            utl::error FLW 204 "chain $chain traced to [llength $members] flip-flops, the report gives $length"
        }
        dict set chains $chain [dict create class $class length $length first $first last $last members $members]
    }
    close $file
    return $chains
}

set chains [read_chains $base/reports/scan_chains.txt]

# The spare list of the base names every spare with its domain and, for each flip-flop, the nearest
# clock, reset and scan-enable leaves that have a free load. The patch takes its spares and their
# leaves from it.
proc tree_nets {field} {
    set nets [dict create]
    foreach item [split $field ","] {
        if {[regexp {^([^:]+):(.+)$} $item -> tree net]} {
            dict set nets $tree $net
        }
    }
    return $nets
}

set spare_list [dict create]
set file [open $::env(ECO_SPARE_LIST)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index $line 0] == "#" || [lindex $words 0] == "instance"} {
        continue
    }
    lassign $words name master domain x y leaves chain resets reset_um enable
    dict set spare_list $name [dict create master $master domain $domain leaves [tree_nets $leaves] \
        resets [tree_nets $resets] enable $enable]
}
close $file
if {[dict size $spare_list] == 0} {
    utl::error FLW 214 "no spares in $::env(ECO_SPARE_LIST)"
}
set used [dict create]
set changed [dict create]

proc note_change {net reason} {
    dict lappend ::changed [$net getName] $reason
}

proc pick_spare {master domain xy} {
    set best ""
    dict for {name row} $::spare_list {
        if {[dict get $row master] != $master || [dict get $row domain] != $domain || [dict exists $::used $name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
            utl::error FLW 215 "$name of the spare list is not a $master of the layout"
        }
        set d [distance [inst_xy $inst] $xy]
        if {$best == "" || $d < [lindex $best 1]} {
            set best [list $inst $d]
        }
    }
    if {$best == ""} {
        utl::error FLW 205 "no free $master spare in $domain"
    }
    return [lindex $best 0]
}

# new nets take the patch's names without the leading n_
proc new_net {token} {
    set block [ord::get_db_block]
    set name eco_[string range $token 2 end]
    set net [$block findNet $name]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# the listed leaf of a spare flip-flop while it has a free load, else the nearest that has one
proc listed_net {spare field tree candidates what} {
    set row [dict get $::spare_list [$spare getName]]
    set listed [expr {$tree == "" ? [dict get $row $field] : ([dict exists $row $field $tree] ? [dict get $row $field $tree] : "-")}]
    set net [[ord::get_db_block] findNet [string map {\\ ""} $listed]]
    if {$net != "NULL" && [sinks $net] < $::fanout_limit} {
        return $net
    }
    set net [nearest_free_net $candidates [inst_xy $spare] $what]
    utl::report "init irq: [$spare getName] takes [$net getName] for its $what, since the listed $listed has no free load"
    return $net
}

proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net == "NULL"} {
        utl::error FLW 206 "the patch names $name, which is no net of the layout"
    }
    return $net
}

# a spare's input leaves its tie, an existing pin leaves its net
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old == $net} {
        return
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old != "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        note_change $old "[$inst getName]/$pin leaves"
    }
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    note_change $net "[$inst getName]/$pin joins"
}

set domain_reset {pd {tree {u_datapath.st_irq[4]$_DFF_PN0_}} ao {pins {^u_regs\.[^.]+$}}}
set spare_rows {}
set chain_growth [dict create]

foreach {function master domain anchor pins} $patch {
    set anchor_inst [$block findInst $anchor]
    if {$anchor_inst == "NULL"} {
        utl::error FLW 207 "the patch places $function by $anchor, which is not in the layout"
    }
    set spare [pick_spare $master $domain [inst_xy $anchor_inst]]
    set xy [inst_xy $spare]
    dict set used [$spare getName] $function
    foreach {pin token} $pins {
        switch -glob -- $token {
            keep { continue }
            clamp {
                set nets {}
                foreach inst [$block getInsts] {
                    if {[string match "u_iso_*.u_cell" [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_and2_1"} {
                        lappend nets [[$inst findITerm B] getNet]
                    }
                }
                set net [nearest_free_net [lsort -unique $nets] $xy "clamp enable"]
            }
            cfg - core {
                set net [listed_net $spare leaves [dict get {cfg clk_cfg core datapath} $token] \
                    [tree_leaves [dict get $tree_members $token] CLK] "$token clock leaf"]
                set clock_tree $token
            }
            n_* { set net [new_net $token] }
            default { set net [existing_net $token] }
        }
        join_pin $spare $pin $net
    }
    if {[is_flop $spare]} {
        lassign [dict get $domain_reset $domain] kind source
        if {$kind == "tree"} {
            set resets [tree_leaves $source RESET_B]
        } else {
            set resets [pin_nets $source RESET_B]
        }
        join_pin $spare RESET_B [listed_net $spare resets [dict get {cfg clk_cfg core datapath} $clock_tree] $resets "$domain reset"]
        join_pin $spare SCE [listed_net $spare enable "" [pin_nets [dict get $domain_members $domain] SCE] "$domain scan enable"]

        # Into a chain of its class that may grow, ahead of a flip-flop near it whose scan input is
        # driven from near it too. A scan net that also carries data is routed again whole, so a
        # scan-only net is preferred.
        set best ""
        foreach chain [dict get $domain_chains $domain] {
            if {$domain == "pd" && [dict exists $chain_growth $chain]} {
                continue
            }
            foreach member [dict get $chains $chain members] {
                set scan_net [[$member findITerm SCD] getNet]
                set d [expr {[distance [inst_xy $member] $xy] + [distance [inst_xy [[driver $scan_net] getInst]] $xy]}]
                if {[sinks $scan_net] > 1} {
                    incr d [um 200]
                }
                if {$best == "" || $d < [lindex $best 2]} {
                    set best [list $chain $member $d]
                }
            }
        }
        lassign $best chain next
        set scan_net [[$next findITerm SCD] getNet]
        join_pin $spare SCD $scan_net
        join_pin $next SCD [[$spare findITerm Q] getNet]
        dict incr chain_growth $chain
        set chain_text ", chain $chain ahead of [string map {\\ ""} [$next getName]]"
    } else {
        set chain_text ""
    }
    lappend spare_rows [list [$spare getName] $master $domain "[dict get $functions $function]$chain_text"]
}

foreach {name pin token} $moves {
    join_pin [$block findInst $name] $pin [new_net $token]
}

# every new net driven once and read, every net within the fanout limit
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {[string match "eco_*" $name] && ($drivers != 1 || [sinks $net] == 0)} {
        utl::error FLW 208 "$name has $drivers drivers and [sinks $net] loads"
    }
    if {[sinks $net] > $fanout_limit} {
        utl::error FLW 209 "$name has [sinks $net] loads, over $fanout_limit"
    }
}

# Each used spare stands within 300 um of every load of its output, centre to centre, as the rows'
# distance is counted; a farther load would need a spare buffer between.
set reach_limit [um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 300}]]
set file [open $reports/eco_reach.txt w]
puts $file "# spare\toutput net\tloads\tfarthest load\tdistance_um"
set farthest 0
foreach row $spare_rows {
    set spare [$block findInst [lindex $row 0]]
    foreach iterm [$spare getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set worst [list "" 0]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set d [distance [inst_xy $spare] [inst_xy [$load getInst]]]
                if {$d > [lindex $worst 1]} {
                    set worst [list [$load getInst] $d]
                }
            }
        }
        lassign $worst load d
        puts $file [format "%s\t%s\t%d\t%s\t%.1f" [$spare getName] [$net getName] [sinks $net] [expr {$load == "" ? "-" : [$load getName]}] [dbu_to_um $d]]
        set farthest [expr {max($farthest, $d)}]
        if {$d > $reach_limit} {
            utl::error FLW 216 "[$spare getName] drives [$load getName] [dbu_to_um $d] um away, beyond [dbu_to_um $reach_limit] um"
        }
    }
}
close $file
utl::report [format "init irq: every used spare within %.1f um of its loads" [dbu_to_um $farthest]]

# revision bits that change: the buffer's input goes to the other tie cell, and the Metal2 between
# them is drawn again; the Via1 pads on all three pins stay
source $flow_dir/settings/place.tcl
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set revision_via_master [$tech findVia $revision_via]
set revision_nets {}
foreach prefix [revision_bits] {
    if {![regexp {g_revision\\?\[([0-9]+)\\?\]} $prefix -> bit]} {
        utl::error FLW 210 "no bit number in $prefix"
    }
    set buffer [$block findInst ${prefix}u_buffer]
    set low [[[$block findInst ${prefix}u_low] findITerm L_LO] getNet]
    set high [[[$block findInst ${prefix}u_high] findITerm L_HI] getNet]
    set want [expr {($revision_value >> $bit) & 1 ? $high : $low}]
    if {[[$buffer findITerm A] getNet] == $want} {
        continue
    }
    foreach net [list $low $high] {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend revision_nets [$net getName]
    }
    join_pin $buffer A $want
    lassign [pin_centre $buffer A] ax ay
    foreach cell {u_low u_high} pin {L_LO L_HI} net [list $low $high] {
        lassign [pin_centre [$block findInst $prefix$cell] $pin] x y
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        pad_with_via $encoder $metal2 $revision_via_master $x $y
        if {$net == $want} {
            pad_with_via $encoder $metal2 $revision_via_master $ax $ay
            $encoder newPath $metal2 ROUTED
            $encoder addPoint $ax $ay
            $encoder addPoint $ax $y
            $encoder addPoint $x $y
        }
        $encoder end
    }
    utl::report "revision cells: bit $bit now on [$want getName]"
}

# the changed nets lose their wiring and are routed again, the revision nets keep the wiring drawn here
set routed {}
foreach name [lsort [dict keys $changed]] {
    if {[lsearch -exact $revision_nets $name] >= 0} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}

set file [open $reports/eco_nets.txt w]
puts $file "# net\troute\treason"
foreach name [lsort [dict keys $changed]] {
    set how [expr {[lsearch -exact $revision_nets $name] >= 0 ? "drawn" : ([lsearch -exact $routed $name] >= 0 ? "routed" : "unwired")}]
    puts $file "$name\t$how\t[join [lsort -unique [dict get $changed $name]] {; }]"
}
close $file

set file [open $reports/eco_spares.txt w]
puts $file "# instance\tmaster\tdomain\tfunction"
foreach row $spare_rows {
    puts $file [join $row "\t"]
}
close $file

# chain lengths after the change
set file [open $reports/scan_chains.txt w]
set in [open $base/reports/scan_chains.txt]
puts $file [gets $in]
while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    set chain [lindex $fields 0]
    if {[dict exists $chain_growth $chain]} {
        lset fields 2 [expr {[lindex $fields 2] + [dict get $chain_growth $chain]}]
    }
    puts $file [join $fields "\t"]
}
close $in
close $file

utl::report "init irq: [llength $spare_rows] spares used, [dict size $changed] nets changed, [llength $routed] to route, [llength $revision_nets] revision nets drawn"
foreach row $spare_rows {
    utl::report "init irq: [join $row { }]"
}
write_db $build/13_patched.odb
write_def $build/13_patched.def
set file [open $reports/eco_route_nets.txt w]
puts $file [join $routed "\n"]
close $file
