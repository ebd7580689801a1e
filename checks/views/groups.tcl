# Every port but the clocks, by interface: direction, the clock that the neighbour registers it on,
# the specification's budget, and the port patterns. A group without a budget is asynchronous or held
# by case analysis in the functional modes, and its slack is printed but not compared.
set port_groups {
    lane_rx        in   core_clk  3.0   {lane_rx_*}
    lane_tx_ready  in   core_clk  3.0   {lane_tx_ready*}
    lane_tx        out  core_clk  3.0   {lane_tx_*}
    s_axis         in   core_clk  3.4   {s_axis_*}
    s_axis_tready  out  core_clk  3.4   {s_axis_tready}
    m_axis_tready  in   core_clk  3.4   {m_axis_tready}
    m_axis         out  core_clk  3.4   {m_axis_*}
    apb            in   apb_clk   10.0  {apb_p*}
    apb            out  apb_clk   10.0  {apb_p*}
    scan_core      in   core_clk  3.0   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}
    scan_core      out  core_clk  3.0   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}
    scan_apb       in   apb_clk   3.0   {scan_in[5]}
    scan_apb       out  apb_clk   3.0   {scan_out[5]}
    test           in   core_clk  -     {test_mode scan_en}
    core_reset     in   core_clk  -     {core_rst_n}
    apb_reset      in   apb_clk   -     {apb_rst_n}
    power_good     in   core_clk  -     {link_pwr_good}
    power          out  core_clk  -     {link_iso link_pwr_req}
}

# Clock periods by mode, and the budgets that a mode changes. Scan shift runs both clocks at 40 ns and
# gives the scan pins 10 ns outside the block on each side.
set mode_clock_periods {
    func     {core_clk 7.5 apb_clk 20.0}
    linkoff  {core_clk 7.5 apb_clk 20.0}
    shift    {core_clk 40.0 apb_clk 40.0}
}
set mode_budgets {
    shift    {scan_core 10.0 scan_apb 10.0}
}

set uncertainty {setup 0.2 hold 0.05}
set output_load 0.020                                       ;# pF

# Patterns with a star are globs, others whole names, since bus bits in a glob read as a character set
proc port_matches {name patterns} {
    foreach pattern $patterns {
        if {[string first * $pattern] >= 0 ? [string match $pattern $name] : $pattern eq $name} {
            return 1
        }
    }
    return 0
}

proc group_budget {mode group budget} {
    if {[dict exists $::mode_budgets $mode $group]} {
        return [dict get $::mode_budgets $mode $group]
    }
    return $budget
}
