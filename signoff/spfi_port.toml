include = ["signoff/spfi_port.limits.toml", "signoff/spfi_port.sources.toml", "signoff/spfi_port.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/spfi_port.synth.v"
odb = "build/flow/final/spfi_port.final.odb"
gds = "build/flow/final/spfi_port.gds"

# GOALS
# Release 1.1: the peak workload's power, over the window of the common settings, with the macros
# counted as the drop budget counts them
[[goal]]
figure = "power_mw"
max = 150

# REQUEST FIELDS
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata"]
reason = "held by the bridge from request until acknowledge; an APB reset alone clears them with the request while core_clk may still see it for two edges, which release 1.3 repairs"
