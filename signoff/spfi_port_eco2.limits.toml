# spfi_port_eco2, the second functional ECO of spfi_port, with the same limits as its base
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 30,000 cells, since synthesis settings alone move the count by half
cells = 60000

[limits]
# 2% at 1.25 times the peak workload; a static drop scales with current, so 1.6% at the peak itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func", "linkoff"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "linkoff"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORTS

# Lanes to and from the PCS, registered by the neighbor on core_clk
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# AXI4-Stream to and from the router switch, registered by the neighbor on core_clk
[[timing.port]]
name = "s_axis_*"
modes = ["func", "linkoff"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "linkoff"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# APB on apb_clk
[[timing.port]]
name = "apb_*"
modes = ["func", "linkoff"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# GOALS

# 100 times the cycles per 64-byte packet in the sustained workload, all VCs active
[[goal]]
figure = "bench_packet_cycles_x100"
max = 900

# The outline at 52% utilization of the frozen design (1716.96 x 2060.35 um, height 1.2 times the width)
[[goal]]
figure = "die_area_um2"
max = 3540000
