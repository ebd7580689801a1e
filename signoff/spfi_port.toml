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
