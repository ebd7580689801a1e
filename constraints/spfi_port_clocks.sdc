# CORE_CLK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB_CLK
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]
