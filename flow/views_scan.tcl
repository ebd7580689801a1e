source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set block [ord::get_db_block]

# CHAINS
set handle [open $::env(VIEWS_FROM)/$design.scandef]
set chains {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[regexp {^- (\S+)} $line -> chain]} {
        dict set chains $chain flops {}
    } elseif {[regexp {^\+ START PIN (\S+)} $line -> pin]} {
        dict set chains $chain in $pin
    } elseif {[regexp {^\+ STOP PIN (\S+?) ?;?$} $line -> pin]} {
        dict set chains $chain out $pin
    } elseif {[regexp {^(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> flop]} {
        dict with chains $chain {
            lappend flops $flop
        }
    }
}
close $handle
if {[dict size $chains] == 0} {
    error "no chain in $::env(VIEWS_FROM)/$design.scandef"
}

# The port whose net reaches a clock pin through buffers, inverters and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "the clock of [[$pin getInst] getName] comes from no port"
}

# DOMAIN AND CLOCK
set rows {}
set chained {}
dict for {chain fields} $chains {
    set domains {}
    set clocks {}
    foreach name [dict get $fields flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$chain names $name, which the database lacks"
        }
        dict set chained $name 1
        set supply [[[$inst findITerm VDD] getNet] getName]
        set domain [dict get {VDD_CORE core VDD_LINK link} $supply]
        set clock [clock_port [$inst findITerm CLK]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {[llength $domains] != 1 || [llength $clocks] != 1} {
        error "$chain spans domains {$domains} and clocks {$clocks}"
    }
    set flops [dict get $fields flops]
    lappend rows [list [regsub {^chain} $chain {}] [dict get $fields in] [dict get $fields out] [llength $flops] \
        [lindex $domains 0] [lindex $clocks 0] [lindex $flops 0] [lindex $flops end]]
}

# UNSCANNED FLOPS
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![$master isBlock]
        && ![dict exists $chained [$inst getName]]} {
        lappend unscanned [list [$inst getName] [$master getName]]
    }
}

# SUMMARY
# Names without the database's escapes, as the netlist reads them
proc literal {text} {
    return "``[string map {\\ {}} $text]``"
}

set handle [open $out/${design}_scan.rst w]
puts $handle "Scan chains of $design"
puts $handle [string repeat = [string length "Scan chains of $design"]]
puts $handle ""
puts $handle "Written by ``flow/views_scan.tcl`` from ``$design.scandef`` and the final database. The"
puts $handle "order of each chain, from its scan input, is the ORDERED list of the scan description. Domain"
puts $handle "and clock are those of every flop of the chain."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {Chain {Scan in} {Scan out} Flops Domain Clock {First flop} {Last flop}} {
    puts $handle "   [expr {$heading eq "Chain" ? "* -" : "  -"}] $heading"
}
foreach row $rows {
    lassign $row chain in out length domain clock first last
    puts $handle "   * - $chain"
    foreach value [list [literal $in] [literal $out] $length $domain [literal $clock] [literal $first] [literal $last]] {
        puts $handle "     - $value"
    }
}
puts $handle ""
puts $handle "Shift: ``test_mode`` and ``scan_en`` high, ``core_rst_n`` and ``apb_rst_n`` high, ``core_clk``"
puts $handle "and ``apb_clk`` at 25 MHz (40 ns). [llength $unscanned] flops are on no chain:"
puts $handle ""
foreach flop [lsort -index 0 $unscanned] {
    puts $handle "- [literal [lindex $flop 0]] ([lindex $flop 1])"
}
close $handle
puts "[llength $rows] chains, [dict size $chained] flops on chains, [llength $unscanned] unscanned"
