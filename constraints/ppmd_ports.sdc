# count ingress
set count_inputs [get_ports {cnt_valid cnt_last cnt_data[*]}]
set_input_delay {*}$core -min 0.0 $count_inputs
set_input_delay {*}$core -max 3.5 $count_inputs

# cnt_ready has no budget of its own. It goes back to the binner from a register behind one clamp,
# as llr_valid and post_ready do, so it takes their 3.9 ns.
set_output_delay {*}$core -min 0.0 [get_ports cnt_ready]
set_output_delay {*}$core -max 3.9 [get_ports cnt_ready]

# feed-through
set tag_inputs [get_ports {tag_in_valid tag_in_data[*]}]
set_input_delay {*}$core -min 0.0 $tag_inputs
set_input_delay {*}$core -max 4.7 $tag_inputs

set tag_outputs [get_ports {tag_out_valid tag_out_data[*]}]
set_output_delay {*}$core -min 0.0 $tag_outputs
set_output_delay {*}$core -max 4.3 $tag_outputs

# LLR egress
set llr_outputs [get_ports {llr_valid llr_last llr_data[*]}]
set_output_delay {*}$core -min 0.0 $llr_outputs
set_output_delay {*}$core -max 3.9 $llr_outputs

set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set_input_delay {*}$core -max 3.9 [get_ports llr_ready]

# posterior ingress
set posterior_inputs [get_ports {post_valid post_data[*]}]
set_input_delay {*}$core -min 0.0 $posterior_inputs
set_input_delay {*}$core -max 3.9 $posterior_inputs

set_output_delay {*}$core -min 0.0 [get_ports post_ready]
set_output_delay {*}$core -max 3.9 [get_ports post_ready]

# register interface
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$cfg -min 0.0 $axi_inputs
set_input_delay {*}$cfg -max 7.0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$cfg -min 0.0 $axi_outputs
set_output_delay {*}$cfg -max 7.0 $axi_outputs

# irq and pwr_pd_req have no budget of their own. Both come from clk_cfg registers and leave on the
# south edge beside the register interface, so they take its 7.0 ns.
set_output_delay {*}$cfg -min 0.0 [get_ports {irq pwr_pd_req}]
set_output_delay {*}$cfg -max 7.0 [get_ports {irq pwr_pd_req}]

# scan ports
# In operation they carry nothing, but each keeps half a period of its chain's clock each way so that
# no endpoint is left unconstrained.
set scan_core_budget [expr {$core_period / 2}]
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_input_delay {*}$core -max $scan_core_budget $scan_core_inputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_output_delay {*}$core -max $scan_core_budget $scan_core_outputs

set scan_cfg_budget [expr {$core_period * $cfg_divisor / 2}]
set_input_delay {*}$cfg -min 0.0 $scan_cfg_inputs
set_input_delay {*}$cfg -max $scan_cfg_budget $scan_cfg_inputs
set_output_delay {*}$cfg -min 0.0 $scan_cfg_outputs
set_output_delay {*}$cfg -max $scan_cfg_budget $scan_cfg_outputs
