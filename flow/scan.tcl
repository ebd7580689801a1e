source $::env(FLOW_DIR)/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# EXCLUDED FLOPS
# The power controller's flops stay off the chains, so shifting never toggles the clamps or the supply
# request. scan_replace leaves dont_touch cells alone.
set excluded {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_EXCLUDE) [$inst getName]] && [dict exists $scan_twin [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend excluded $inst
    }
}

# SCAN FLOPS
# On IHP scan_replace must run before the power grid is built
scan_replace
foreach inst $excluded {
    $inst setDoNotTouch 0
}

# SCAN ENABLE
# The link flops take scan_en through its gate in the clamp array, the core flops straight from the pin
set core_enable [port_net scan_en]
set link_enable [gated_net $core_enable]
set counts {core 0 link 0}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || ![dict exists $scan_twin [regsub {sdf} [[$inst getMaster] getName] df]]} {
        continue
    }
    if {[in_link $inst]} {
        $enable connect $link_enable
        dict incr counts link
    } else {
        $enable connect $core_enable
        dict incr counts core
    }
}

set handle [open $out/scan.txt w]
puts $handle "scan_flops core [dict get $counts core] link [dict get $counts link]"
puts $handle "scan_enable core [$core_enable getName] link [$link_enable getName]"
foreach inst $excluded {
    puts $handle "unscanned [$inst getName]"
}
close $handle

write_db $out/$design.scan.odb
