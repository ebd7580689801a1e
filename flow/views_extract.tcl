source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# The final database alone, as the sign-off reads it
read_db $::env(VIEWS_FROM)/$design.final.odb
extract_corners $out/${design}_typ.spef [dict create slow $out/${design}_slow.spef fast $out/${design}_fast.spef]
