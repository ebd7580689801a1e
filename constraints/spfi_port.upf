upf_version 2.1
set_scope .

# POWER DOMAINS
create_power_domain PD_CORE -include_scope
create_power_domain PD_LINK -elements {u_link}

# SUPPLY PORTS AND NETS
create_supply_port VDD_CORE
create_supply_port VDD_LINK
create_supply_port VSS
create_supply_net VDD_CORE -domain PD_CORE
create_supply_net VDD_LINK -domain PD_LINK
create_supply_net VSS -domain PD_CORE
create_supply_net VSS -domain PD_LINK -reuse
connect_supply_net VDD_CORE -ports VDD_CORE
connect_supply_net VDD_LINK -ports VDD_LINK
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_CORE -primary_power_net VDD_CORE -primary_ground_net VSS
set_domain_supply_net PD_LINK -primary_power_net VDD_LINK -primary_ground_net VSS

# POWER STATES
# The board switches VDD_LINK together with the PHYs; VDD_CORE stays on
add_port_state VDD_CORE -state {ON 1.2}
add_port_state VDD_LINK -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst spfi_port_states -supplies {VDD_CORE VDD_LINK VSS}
add_pst_state RUN -pst spfi_port_states -state {ON ON GND}
add_pst_state LINK_OFF -pst spfi_port_states -state {ON OFF GND}

# ISOLATION
# The clamps stand in the RTL as AND cells of u_iso on VDD_CORE, one per bit, in the order of the
# buses below (least significant bit first). iso_n comes from the always-on register of u_pwrctl and
# is low while the clamps are on, so every clamped signal reads 0.
set link_outputs {
    rxw_valid 2 rxw_vc 3 rxw_data0 64 rxw_data1 64 rxw_flag0 8 rxw_flag1 8 link_run 1 link_state 2
    fct_rx_valid 4 fct_rx_vc 12 txq_pop 1 link_evt 6 scan_out 2
}
set link_inputs {
    txd_valid 1 txd_vcs 1 txd_vc 3 txd_fct_valid 2 txd_fct_vc 6 txd_fct_slot 4 txd_data_pos 3
    txd_data_len 4 txd_offset 3 txr_data0 64 txr_data1 64 txr_flag0 8 txr_flag1 8 scan_en 1 scan_in 2
}

proc clamp_list {array ports} {
    set cells {}
    set index 0
    foreach {port width} $ports {
        for {set bit 0} {$bit < $width} {incr bit} {
            set pin [expr {$width == 1 ? "u_link/$port" : "u_link/$port\[$bit\]"}]
            lappend cells [list "u_iso/$array\[$index\]/u_cell" $pin]
            incr index
        }
    }
    return $cells
}

set_isolation link_outputs -domain PD_LINK -applies_to outputs \
    -elements [lmap {port width} $link_outputs {string cat u_link/$port}] \
    -isolation_power_net VDD_CORE -isolation_ground_net VSS -clamp_value 0 \
    -isolation_signal iso_n -isolation_sense low -location parent \
    -instance [clamp_list u_l2c $link_outputs]

# The gates on the core-to-link signals hold them at 0, so no core net stays high against an
# unpowered domain
set_isolation link_inputs -domain PD_LINK -applies_to inputs \
    -elements [lmap {port width} $link_inputs {string cat u_link/$port}] \
    -isolation_power_net VDD_CORE -isolation_ground_net VSS -clamp_value 0 \
    -isolation_signal iso_n -isolation_sense low -location parent \
    -instance [clamp_list u_c2l $link_inputs]

# The lane pins meet PHYs on the same switched supply, and the link clock and reset are held low
# by the core while the link is off, so these cross unclamped
set_isolation link_unclamped -domain PD_LINK -no_isolation \
    -elements {u_link/lane_rx_data u_link/lane_rx_kflag u_link/lane_rx_valid u_link/lane_rx_code_err
               u_link/lane_tx_data u_link/lane_tx_kflag u_link/lane_tx_valid u_link/lane_tx_ready
               u_link/clk u_link/rst_n}
