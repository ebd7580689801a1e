read_db $::env(ODB)
set block [ord::get_db_block]

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Half the perimeter of the box around a net's pins, in um
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# The buffer of the core_clk tree that drives the longest net becomes the kit's weakest buffer
set widest ""
set longest 0.0
set queue [list [[$block findBTerm core_clk] getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_tree_cell $inst] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set next [output_net $inst]
        if {$next eq ""} {
            continue
        }
        lappend queue $next
        set length [span $next]
        if {$length > $longest} {
            set widest $inst
            set longest $length
        }
    }
}
if {$widest eq ""} {
    error "no buffer in the core_clk tree: the tree is not built"
}
set weakest [[ord::get_db] findMaster sg13g2_buf_1]
puts [format "%s (%s, net of %.0f um to %d pins) becomes %s" [$widest getName] [[$widest getMaster] getName] $longest \
    [llength [[output_net $widest] getITerms]] [$weakest getName]]
$widest swapMaster $weakest
write_db $::env(BAD_ODB)
