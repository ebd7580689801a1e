[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/spfi_port_func.sdc"]

[[mode]]
name = "linkoff"
sdc = ["constraints/spfi_port_linkoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spfi_port_shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S LIST
# Scan and test ports are registered by the tester's logic on the shift clock; in the functional
# modes they are held by case analysis, so the budgets only keep them constrained.

[[timing.port]]
name = "scan_*"
modes = ["func", "linkoff"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.0]

# The lanes keep their functional budget in the other modes, where the specification sets none
[[timing.port]]
name = "lane_*"
modes = ["linkoff", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# POWER
# The supply taps on TopMetal1, in the rows at one quarter and three quarters of the height, are the
# feed points, in the included sources file that the grid stage's tap list gives.
[power]
mode = "func"
# The specification's peak workload: bench run peak, 1-byte packets at line rate both ways with a new
# VC in every cycle, from 400 cycles after link-up over a window of 2,667 cycles (20 us)
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each macro's power at one read and one write every cycle (make macro_power, typical Liberty, data at
# 0.5 toggles a cycle: 8.11 and 4.41 mW) less the lowest simulated power of an instance of its type on
# this workload (run r14: 2.015 mW at u_rxbuf.u_ram_b1_hi, 1.124 mW at u_rxbuf.u_ram_b1_flag), added
# to every instance, as the specification's drop budget says
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 6.10
macro_mw.RM_IHPSG13_2P_256x16_c2_bm_bist = 3.29

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 10 (ERR is the widest, bits 10:0)"

[[allow]]
what = "constant_output"
names = ["m_axis_tdest[2]"]
reason = "with NUM_VC = 4 every VC number is below 4, so the top TDEST bit is always 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["link_pwr_good"]
to = ["u_pwrctl.u_pwr_good_sync.stage1"]
reason = "the board's power-good signal for VDD_LINK is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase request and acknowledge between apb_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage2"]
to = ["u_apb.u_core_reset_sync.stage1"]
reason = "the bridge answers with an error while the core is in reset, so it samples the core reset state"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_error"]
to = ["u_apb.prdata_reg", "u_apb.pslverr_reg"]
reason = "held by the core until the request falls; apb_clk takes them after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "linkoff"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "asserted asynchronously, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func", "linkoff"]
to = ["u_apb.u_apb_rst_sync.stage1", "u_apb.u_apb_rst_sync.stage2"]
reason = "asserted asynchronously, released through the reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable's wiring are added by the flow after synthesis"
