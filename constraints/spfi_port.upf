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
# lists below (least significant bit first). Each group of clamps has its own enable iso_n[group]
# from a copy of the always-on clamp register in u_pwrctl. All copies hold the same value, low while
# the clamps are on, so every clamped signal reads 0. The groups are 0 receive words to the low data
# and flag macros, 1 receive words to the high data macros with their valid bits and VC, 2 transmit
# read data and 3 the rest. An entry gives a port, its first bit, its number of bits and its group.
set link_outputs {
    rxw_data0 0 32 0  rxw_data1 0 32 0  rxw_flag0 0 8 0  rxw_flag1 0 8 0
    rxw_data0 32 32 1  rxw_data1 32 32 1  rxw_valid 0 2 1  rxw_vc 0 3 1
    link_run 0 1 3  link_state 0 2 3  fct_rx_valid 0 4 3  fct_rx_vc 0 12 3  txq_pop 0 1 3
    link_evt 0 6 3  scan_out 0 2 3
}
set link_inputs {
    txr_data0 0 64 2  txr_data1 0 64 2  txr_flag0 0 8 2  txr_flag1 0 8 2
    txd_valid 0 1 3  txd_vcs 0 1 3  txd_vc 0 3 3  txd_fct_valid 0 2 3  txd_fct_vc 0 6 3
    txd_fct_slot 0 4 3  txd_data_pos 0 3 3  txd_data_len 0 4 3  txd_offset 0 3 3  scan_en 0 1 3
    scan_in 0 2 3
}
set scalar_ports {link_run txq_pop txd_valid txd_vcs scan_en}

# The port bits of one group, each with the index of its clamp in the array
proc group_pins {ports group} {
    set pins {}
    set index 0
    foreach {port first width port_group} $ports {
        for {set bit $first} {$bit < $first + $width} {incr bit} {
            if {$port_group == $group} {
                set pin [expr {$port in $::scalar_ports ? "u_link/$port" : "u_link/$port\[$bit\]"}]
                lappend pins [list $index $pin]
            }
            incr index
        }
    }
    return $pins
}

proc isolate {name ports array direction group} {
    set pins [group_pins $ports $group]
    set_isolation $name -domain PD_LINK -applies_to $direction \
        -elements [lmap pair $pins {lindex $pair 1}] \
        -isolation_power_net VDD_CORE -isolation_ground_net VSS -clamp_value 0 \
        -isolation_signal iso_n\[$group\] -isolation_sense low -location parent \
        -instance [lmap pair $pins {list "u_iso/$array\[[lindex $pair 0]\]/u_cell" [lindex $pair 1]}]
}

isolate link_outputs_rx_low $link_outputs u_l2c outputs 0
isolate link_outputs_rx_high $link_outputs u_l2c outputs 1
isolate link_outputs_rest $link_outputs u_l2c outputs 3

# The gates on the core-to-link signals hold them at 0, so no core net stays high against an
# unpowered domain
isolate link_inputs_tx_read $link_inputs u_c2l inputs 2
isolate link_inputs_rest $link_inputs u_c2l inputs 3

# The lane pins meet PHYs on the same switched supply, and the link clock and reset are held low
# by the core while the link is off, so these cross unclamped
set_isolation link_unclamped -domain PD_LINK -no_isolation \
    -elements {u_link/lane_rx_data u_link/lane_rx_kflag u_link/lane_rx_valid u_link/lane_rx_code_err
               u_link/lane_tx_data u_link/lane_tx_kflag u_link/lane_tx_valid u_link/lane_tx_ready
               u_link/clk u_link/rst_n}
