source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# Extraction runs in a session of its own, since it drops the router's patches from the database that
# it reads. The repairs then read the wires that the sign-off times.
load_stage $::env(EXTRACT_STAGE)
set stage $::env(EXTRACT_STAGE)
extract_corners $out/$design.$stage.spef [dict create slow $out/$design.$stage.slow.spef fast $out/$design.$stage.fast.spef]
