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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match u_link.* [$inst getName]]} {
        set kind link
    } elseif {[string match u_iso.* [$inst getName]]} {
        set kind clamp
    } else {
        set kind core
    }
    puts $handle "$kind [box_um [$inst getBBox] $scale]"
}
close $handle
