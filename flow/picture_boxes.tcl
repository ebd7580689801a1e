# Writes the die, regions and every placed instance as boxes in um, for flow/picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc box_um {box scale} {
    return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

puts $handle "die [box_um [$block getDieArea] $scale]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $handle "region [box_um $box $scale]"
    }
}
# Registers keep their unit's name through flat synthesis, so they carry the unit's colour; other
# cells are drawn as logic
set units {
    u_rxbuf.bank*_wr_*  rx_write
    u_rxbuf.g_map_vc*   rx_map
    u_rxbuf.*           rx_buffer
    u_txbuf.capture_*   tx_capture
    u_txbuf.g_map_vc*   tx_map
    u_txbuf.u_sched.*   tx_scheduler
    u_txbuf.*           tx_buffer
    u_txpack.*          tx_pack
    u_rxout.*           rx_out
    u_link.u_tx_wordgen.* link_wordgen
    u_link.*            link
    u_iso.*             clamp
    u_pwrctl.*          clamp
    clock_*             clock
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    } else {
        set kind [expr {[string match u_link.* $name] ? "link_logic" : "core"}]
        if {[$inst findITerm CLK] ne "NULL" || [string match clock_* $name] || [string match u_iso.* $name]} {
            foreach {pattern unit} $units {
                if {[string match $pattern $name]} {
                    set kind $unit
                    break
                }
            }
            if {$kind in {core link_logic}} {
                set kind [expr {$kind eq "core" ? "other_register" : "link"}]
            }
        }
    }
    puts $handle "$kind [box_um [$inst getBBox] $scale]"
}
close $handle
