include = ["signoff/spfi_port_eco2.limits.toml", "signoff/spfi_port.sources.toml", "signoff/spfi_port.common.toml"]
design = "eco/eco2/design.json"

# The patched RTL's netlist from the base's synthesis script, and the ECO's layout
[files]
synth = "build/eco2/flow/synth/spfi_port.synth.v"
odb = "build/eco2/flow/final/spfi_port.final.odb"
gds = "build/eco2/flow/final/spfi_port.gds"

# REQUEST FIELDS
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata"]
reason = "loaded only with the request and never reset, so they stay put while core_clk can still see the request; the next load comes after the acknowledge has fallen, or in an APB reset from a bus that holds the same transfer; core_clk takes them after the request synchronizer"

# FROZEN LAYOUT
# Release 1.2's layout as 'make eco1' builds it. TopMetal1 holds the grid's straps and keeps its fill.
[frozen]
start = "build/eco1/flow/final/spfi_port.final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]

# GOALS
# The fix's size bounds the ECO: the patch's two gates with at most one buffer each, and one tie for
# each of the 24 request-field registers; for each new cell at most five nets laid again, its output,
# its inputs' nets and the nets whose wires cross its pins. Power, setup and hold are release 1.1's
# goals.
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "nets_rerouted"
max = 140

[[goal]]
figure = "power_mw"
max = 150

[[goal]]
figure = "setup_slack_ns"
min = 0.226

[[goal]]
figure = "hold_slack_ns"
min = 0.054
