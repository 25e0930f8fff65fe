source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/trees.tcl
source $flow_dir/spares.tcl

open_stage 6_stitch
set block [ord::get_db_block]

# a tie cell next to each tied pin, but for the revision cells, which keep theirs
hold_revision_cells
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set_power_domains

# revision cells, placed and held
set spare_boxes {}
place_revision_cells
set_power_domains

split_domain_nets sg13g2_buf_8
hold_border_cells

# a buffer at each port, so that no board load or long pin wire sits on a register or a clamp
buffer_ports
set_power_domains

# A port buffer of the switched domain stands at that domain's edge nearest its port. The placer had
# pulled those of the scan inputs up to 360 um towards their chains, and the router then guarded the
# long pin wire with a diode, which an always-on port net may not have in the switched domain.
set pd_box [lindex [[$block findRegion PD] getBoundaries] 0]
set moved_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[group_name $inst] != "PD" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max($pin_x, [$pd_box xMin]), [$pd_box xMax] - $width)}]
        set y [expr {min(max($pin_y, [$pd_box yMin]), [$pd_box yMax] - $height)}]
        $inst setLocation $x $y
        incr moved_buffers
    }
}
utl::report "port buffers: $moved_buffers of the switched domain moved to its edge by their ports"

# trees by location for the widest nets
build_trees $tree_least_loads sg13g2_buf_8 $tree_tiles
set_power_domains

# The clock tree stage builds these trees anew, so the setup repairs here leave them alone. One repair
# had put inverter pairs into the datapath reset's tree, which then kept its 120 buffers in chains.
set tree_nets {}
foreach net [$block getNets] {
    if {[regexp {^(.*)_tree_\d+$} [$net getName] -> root]} {
        lappend tree_nets [$net getName] $root
    }
}
set tree_nets [lsort -unique $tree_nets]
set_dont_touch [get_nets $tree_nets]

# drive, slew and fanout, with the scan enable and the resets among the wide nets
estimate_parasitics -placement
repair_design -pre_placement
set_power_domains

# Setup at the slow corner under ideal clocks. Here and in every later repair the logic stays as
# synthesized: rebuilt cones once shared a datapath inverter with the register block, so that an
# always-on cell read a switched net.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains

detailed_placement

# spare clusters by the legal places of the flip-flops, then legalized again around them
place_spares
set_power_domains
detailed_placement

# once more on the legal places, where long moves into a fence have stretched some nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_power_domains
detailed_placement
check_placement -verbose
unset_dont_touch [get_nets $tree_nets]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_placed
write_verilog $build/7_placed.v
