# EXTRACTION
# The sign-off's own extraction: the technology LEF's cut resistances and the kit's rules, which hold
# the nominal corner only. The slow and fast corners are copies of the nominal SPEF with every
# capacitance scaled by 1.12 and 0.88 through the file's unit, as the sign-off forms them.
proc extract_corners {nominal corners} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $nominal

    set scales {slow 1.12 fast 0.88}
    dict for {corner path} $corners {
        set scale [dict get $scales $corner]
        set in [open $nominal r]
        set spef [open $path w]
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
}
