source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETLIST
# Only the fill cells stay out of the netlists. The kit's CDL and SPICE netlists give sg13g2_fill_1 to
# sg13g2_fill_8 empty subcircuits, and their layout holds the rails' well and substrate contacts but no
# gate, so LVS extracts no device from them. Antenna diodes and ties stay in both netlists, as LVS finds
# their devices and the SPEF names the diodes' pins.
set fill $::env(FINAL_FILL_CELLS)
write_verilog -remove_cells $fill $out/$design.v

# SUPPLY PINS
# The chip top feeds the block at the supply taps on TopMetal1, in the rows at a quarter and three
# quarters of the height that the drop analysis takes as its sources. Each tap becomes a pin as wide
# and as high as its strap is wide.
set tap_file [open $::env(VIEWS_SOURCES)]
set taps {}
foreach line [split [read $tap_file] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
        foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
            lappend taps [list $net $layer $x $y]
        }
    }
}
close $tap_file
if {[llength $taps] == 0} {
    error "no supply taps in $::env(VIEWS_SOURCES)"
}

proc strap_at {net layer x y} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                && [$box xMin] <= [dbu $x] && [$box xMax] >= [dbu $x] && [$box yMin] <= [dbu $y] && [$box yMax] >= [dbu $y]} {
                return $box
            }
        }
    }
    error "tap at $x $y on $layer lies on no strap of $net"
}

foreach tap $taps {
    lassign $tap net layer x y
    set supply [$block findNet $net]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $supply $net]
        $bterm setIoType INOUT
        $bterm setSigType [$supply getSigType]
        $bterm setSpecial
    }
    set strap [strap_at $net $layer $x $y]
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [$strap xMin] [expr {[dbu $y] - $half}] [$strap xMax] [expr {[dbu $y] + $half}]
    $pin setPlacementStatus FIRM
}

# ABSTRACT AND SUPPLY NETLIST
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -include_pwr_gnd -remove_cells $fill $out/$design.pwr.v

# POWER INTENT
# The netlist is flat, so the UPF's u_link stands for the cells whose names begin with u_link. The
# cells that the flow added in the link region (clock, repair and hold buffers, ties, antenna diodes)
# sit on VDD_LINK too and are added to PD_LINK by name.
set link_supply [$block findNet VDD_LINK]
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill || [string match $::env(FLOORPLAN_LINK_INSTANCE).* [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && [$pin getNet] eq $link_supply} {
        lappend added [string map {\\ {}} [$inst getName]]
    }
}
file copy -force $::env(VIEWS_UPF) $out/$design.upf
set upf [open $out/$design.upf a]
puts $upf "\n# CELLS ADDED BY THE FLOW"
puts $upf "# Written by flow/views_layout.tcl from the final database: [llength $added] cells on VDD_LINK outside u_link"
puts $upf "create_power_domain PD_LINK -update -elements \{"
foreach name [lsort $added] {
    puts $upf "    $name"
}
puts $upf "\}"
close $upf
