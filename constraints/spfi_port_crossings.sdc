# One core_clk period bounds every crossing and asynchronous pin: it keeps the bits of a bus within one
# sample of the receiving clock, and no crossing has to settle faster.
set crossing_bound 7.5

# APB HANDSHAKE
# The four-phase handshake holds request, address, write data and captured read data stable for at least
# two cycles of the receiving clock, so the paths between the clocks are bounded and their hold is cut.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# POWER GOOD
# The board raises link_pwr_good with no relation to any clock, and a two-stage synchronizer on
# core_clk takes it, so only its settling time is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports link_pwr_good]
set_false_path -hold -from [get_ports link_pwr_good]

# POWER CONTROL OUTPUTS
# The board reads link_iso and link_pwr_req as levels that change a few times a second at most, so
# only their settling time after the controlling register is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {link_iso link_pwr_req}]
set_false_path -hold -to [get_ports {link_iso link_pwr_req}]

# RESETS
# Both resets assert asynchronously and release through reset synchronizers of their own clocks, so
# only their spread to the synchronizer stages is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
