source $::env(FLOW_DIR)/common.tcl

# Extraction runs in a session of its own, since it drops the router's patches from the database that
# it reads
load_stage $::env(EXTRACT_STAGE)
set stage $::env(EXTRACT_STAGE)

# Cut resistances are the technology LEF's, as the sign-off extraction sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.$stage.spef

# CORNERS
# The rules hold one corner. The slow and fast corners scale every capacitance by 1.12 and 0.88 through
# the file's unit, as the sign-off's extraction does, so that repairs read the wires that it times.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $out/$design.$stage.spef r]
    set spef [open $out/$design.$stage.$corner.spef w]
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            lassign $line keyword value unit
            set line "*C_UNIT [expr {$value * $scale}] $unit"
        }
        puts $spef $line
    }
    close $in
    close $spef
}
