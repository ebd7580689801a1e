include = ["signoff/spfi_port_eco1.limits.toml", "signoff/spfi_port.sources.toml", "signoff/spfi_port.common.toml"]
design = "eco/eco1/design.json"

# The patched RTL's netlist from the base's synthesis script, and the ECO's layout
[files]
synth = "build/eco1/flow/synth/spfi_port.synth.v"
odb = "build/eco1/flow/final/spfi_port.final.odb"
gds = "build/eco1/flow/final/spfi_port.gds"

# FROZEN LAYOUT
# Release 1.1's layout as 'make gds' builds it. TopMetal1 holds the grid's straps and keeps its fill.
[frozen]
start = "build/flow/final/spfi_port.final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
# The two gates of the old RESTARTS enable that the patch leaves without loads. Fill cells are not
# counted as placed cells, so those that the new cells replace need no entry.
except = ["_17175_", "_17176_"]
reason = "the old count enable's last two gates drive nothing once the new enable is in, and are swept"

# GOALS
# The fix's size bounds the ECO: the patch's five gates and at most one buffer for each of them, and
# for each of those at most five nets laid again, its output, its inputs' nets and the nets whose
# wires cross its pins. Power, setup and hold are release 1.1's goals.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 50

[[goal]]
figure = "power_mw"
max = 150

[[goal]]
figure = "setup_slack_ns"
min = 0.226

[[goal]]
figure = "hold_slack_ns"
min = 0.054

# REQUEST FIELDS
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata"]
reason = "held by the bridge from request until acknowledge; an APB reset alone clears them with the request while core_clk may still see it for two edges, which release 1.3 repairs"
