read_db $::env(ODB)
set block [ord::get_db_block]

# Extraction runs only on a routed database; the clock sessions estimate from placement otherwise
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "not routed, no extraction"
    exit 0
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
puts "wrote $::env(CLOCK_SPEF)"
