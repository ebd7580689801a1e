lassign $argv sram_dir out_dir macro kind address other bit value mask

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

file mkdir $out_dir
foreach model {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    if {![file readable [file join $sram_dir $model.v]]} {
        puts stderr "cannot read [file join $sram_dir $model.v]"
        exit 1
    }
}

# MACRO MODELS
# The two macro models stay as the kit has them and instantiate the core by its name
foreach model {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    file copy -force [file join $sram_dir $model.v] [file join $out_dir $model.v]
}

# CORE
# The kit's core is renamed, and the fault core takes its name behind a header with the fault
set core [read_file [file join $sram_dir RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]]
if {[regsub {\mmodule\s+SRAM_2P_behavioral_bm_bist\s*\(} $core {module SRAM_2P_behavioral_bm_bist_kit(} core] != 1} {
    puts stderr "the kit's core model has no module SRAM_2P_behavioral_bm_bist"
    exit 1
}
set fault_core [file join [file dirname [info script]] .. .. tests cases sram_fault_core.v]
set header [join [list \
    "`define SPFI_FAULT_MACRO \"$macro\"" \
    "`define SPFI_FAULT_KIND $kind" \
    "`define SPFI_FAULT_ADDRESS $address" \
    "`define SPFI_FAULT_OTHER $other" \
    "`define SPFI_FAULT_BIT $bit" \
    "`define SPFI_FAULT_VALUE $value" \
    "`define SPFI_FAULT_MASK $mask"] "\n"]
write_file [file join $out_dir RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v] \
    "$core\n$header\n[read_file $fault_core]"
puts "$macro: fault kind $kind, address $address, other $other, bit $bit, value $value, mask $mask"
