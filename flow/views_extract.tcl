source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_FROM)/$design.final.odb

# NOMINAL
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $out/${design}_typ.spef

# SLOW AND FAST
# The kit's rules are nominal only. The slow and fast corners scale the extracted values by the spread
# of the kit's maximum and minimum rule sets. Each adjust_rc starts from the extracted values again.
foreach corner {slow fast} {
    lassign $::env(VIEWS_RC_[string toupper $corner]) res coupling ground
    adjust_rc -res_factor $res -cc_factor $coupling -gndc_factor $ground
    write_spef $out/${design}_$corner.spef
}
