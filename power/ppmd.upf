upf_version 2.0

# domains
create_power_domain AO -include_scope
create_power_domain PD -elements {u_datapath}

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

set_domain_supply_net AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD -primary_power_net VDD_PD -primary_ground_net VSS

# The SRAMs have a second supply pin for their array, which is switched with the datapath.
connect_supply_net VDD_PD -pins {
    u_datapath/u_count_store/CS0/u_macro/VDDARRAY!
    u_datapath/u_count_store/CS1/u_macro/VDDARRAY!
    u_datapath/u_count_store/CS2/u_macro/VDDARRAY!
    u_datapath/u_count_store/CS3/u_macro/VDDARRAY!
    u_datapath/u_llr_buffer/LLR0/u_macro/VDDARRAY!
    u_datapath/u_llr_buffer/LLR1/u_macro/VDDARRAY!
    u_datapath/u_posterior_buffer/POST0/u_macro/VDDARRAY!
    u_datapath/u_posterior_buffer/POST1/u_macro/VDDARRAY!
    u_datapath/u_estimator/MEAN0/u_macro/VDDARRAY!
    u_datapath/u_estimator/MEAN1/u_macro/VDDARRAY!
    u_datapath/u_weight_unit/LT0/u_macro/VDDARRAY!
    u_datapath/u_weight_unit/LT1/u_macro/VDDARRAY!
}

# VDD_PD is switched off by the board, so the block holds no power switch.

# supply states
add_port_state VDD_AO -state {on 1.2}
add_port_state VDD_PD -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0}

create_pst ppmd_states -supplies {VDD_AO VDD_PD VSS}
add_pst_state run -pst ppmd_states -state {on on ground}
add_pst_state datapath_off -pst ppmd_states -state {on off ground}

# isolation
# The clamps are kit cells that the RTL already places in ppmd, one for each datapath output bit
# (ppmd_iso_and clamps to 0, ppmd_iso_or to 1). These strategies describe them, and no isolation cell
# is to be added. Their enable, clamp_enable, is POWER.CLAMP gated off by test_mode.
set_isolation pd_clamp_low -domain PD -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD_AO -isolation_ground_net VSS
set_isolation_control pd_clamp_low -domain PD -isolation_signal clamp_enable -isolation_sense high \
    -location parent

# busy clamps to 1, so that STATUS.STOPPED reads 0 while the datapath is isolated
set_isolation pd_clamp_high -domain PD -elements {u_datapath/st_busy} -clamp_value 1 \
    -isolation_power_net VDD_AO -isolation_ground_net VSS
set_isolation_control pd_clamp_high -domain PD -isolation_signal clamp_enable -isolation_sense high \
    -location parent
