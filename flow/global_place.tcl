source [file dirname [info script]]/common.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl

open_stage 4_grid

# The always-on logic would crowd into the middle of the strip, where its wires and the feed-through
# overflow the strip's few horizontal tracks, so its density is capped while it is placed. The cap
# goes again afterwards, because legalization reads it as a hard limit.
set strip [lindex [[[ord::get_db_block] findRegion AO_SOUTH] getBoundaries] 0]
set strip_cap [create_blockage -region [list [dbu_to_um [$strip xMin]] [dbu_to_um [$strip yMin]] [dbu_to_um [$strip xMax]] [dbu_to_um [$strip yMax]]] \
    -max_density $ao_strip_density]

# The south channel crosses the gaps between LLR0 and LLR1 and between POST0 and POST1 in the middle
# of the die. The gaps' vertical wires and the channel's horizontal ones meet there, and cells packed
# at the crossing overflowed the channel's horizontal tracks beside it, so the crossing's density is
# capped while the cells are spread, as the strip's is.
proc macro_bbox {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
        }
    }
    utl::error FLW 3 "no macro matches $pattern"
}
lassign [macro_bbox *LLR0.u_macro] - - llr_gap_x0 llr_top
lassign [macro_bbox *POST0.u_macro] - post_bottom post_gap_x0 -
lassign [macro_bbox *LLR1.u_macro] llr_gap_x1 - - -
lassign [macro_bbox *POST1.u_macro] post_gap_x1 - - -
set crossing [list [expr {min($llr_gap_x0, $post_gap_x0) - $crossing_reach}] [expr {$llr_top + $macro_halo}] \
    [expr {max($llr_gap_x1, $post_gap_x1) + $crossing_reach}] [expr {$post_bottom - $macro_halo}]]
set crossing_cap [create_blockage -region $crossing -max_density $crossing_density]
utl::report [format "south crossing: cells capped at %d%% in %.2f %.2f %.2f %.2f" $crossing_density {*}$crossing]

# a first spread, then pins move toward their logic and the timed placement starts from there
global_placement -skip_io -density $place_density -random_seed $place_seed
place_ports

# The feed-through stages stand at the ends of the strip, stage 1 at the west and stage 2 at the east,
# each in columns ordered as its pins. They stay there while the timed placement runs.
proc stage_pin {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            return [[lindex [$bterm getBPins] 0] getBBox]
        }
    }
    return ""
}

proc anchor_stage {pattern edge} {
    set block [ord::get_db_block]
    set strip [lindex [[$block findRegion AO_SOUTH] getBoundaries] 0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {[$strip dy] / $row_height}]
    set keyed {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            set pin [stage_pin $inst]
            lappend keyed [list [expr {$pin == "" ? 0 : [$pin yMin]}] $inst]
        }
    }
    set index 0
    foreach item [lsort -integer -index 0 $keyed] {
        set inst [lindex $item 1]
        set column [expr {$index / $rows}]
        set row [expr {$index % $rows}]
        set step [expr {[[$inst getMaster] getWidth] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
        if {$edge == "west"} {
            set x [expr {[$strip xMin] + $column * $step}]
        } else {
            set x [expr {[$strip xMax] - ($column + 1) * $step}]
        }
        $inst setLocation $x [expr {[$strip yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::report "feed-through: $index registers of $pattern at the $edge end of the strip"
}
anchor_stage u_feedthrough.stage1_* west
anchor_stage u_feedthrough.stage2_* east

# the placer leaves the netlist alone: every cell needs its domain's fence, and repair follows
# once the domains of new cells are set
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

odb::dbBlockage_destroy $strip_cap
odb::dbBlockage_destroy $crossing_cap
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# new buffers join the domain that they serve
set_power_domains

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global
