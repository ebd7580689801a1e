include = "signoff/spfi_port.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/spfi_port.synth.v"
odb = "build/flow/place/spfi_port.place.odb"
gds = "build/flow/final/spfi_port.gds"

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
