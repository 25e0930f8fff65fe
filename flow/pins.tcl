# pins by edge, each bus at the height of the logic it meets
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
        }
    }
    utl::error FLW 4 "no macro matches $pattern"
}

proc place_ports {} {
    set core [[ord::get_db_block] getCoreArea]
    set y0 [dbu_to_um [$core yMin]]
    set band_bottom [expr {[lindex [macro_box *POST0.u_macro] 3] + $::macro_halo}]
    set band_top [expr {[lindex [macro_box *MEAN0.u_macro] 1] - $::macro_halo}]
    set channel_bottom [lindex [macro_box *LLR0.u_macro] 3]

    set_io_pin_constraint -pin_names [get_ports {cnt_valid cnt_last cnt_data[*] cnt_ready}] \
        -region left:[format %.2f-%.2f $band_bottom $band_top]
    set_io_pin_constraint -pin_names [get_ports {tag_in_valid tag_in_data[*]}] \
        -region left:[format %.2f-%.2f $y0 [expr {$band_bottom - 20}]]
    set_io_pin_constraint -pin_names [get_ports {llr_valid llr_last llr_data[*] llr_ready post_valid post_data[*] post_ready}] \
        -region right:[format %.2f-%.2f $channel_bottom $band_top]
    set_io_pin_constraint -pin_names [get_ports {tag_out_valid tag_out_data[*]}] \
        -region right:[format %.2f-%.2f $y0 [expr {$channel_bottom - 20}]]
    set middle [expr {([dbu_to_um [$core xMin]] + [dbu_to_um [$core xMax]]) / 2}]
    set_io_pin_constraint -pin_names [get_ports {clk_core clk_cfg rst_core_n rst_cfg_n}] \
        -region bottom:[format %.2f-%.2f [expr {$middle - $::clock_pin_span / 2}] [expr {$middle + $::clock_pin_span / 2}]]
    set_io_pin_constraint -pin_names [get_ports {axi_* irq pwr_pd_req pwr_pd_good test_mode scan_en scan_in[*] scan_out[*]}] \
        -region bottom:*
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 1.68 -corner_avoidance 20
}
