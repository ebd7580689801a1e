source $::env(FLOW_DIR)/common.tcl

# Extraction runs in a session of its own, since it drops the router's patches from the database that
# it reads
load_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.$::env(EXTRACT_STAGE).spef
