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
