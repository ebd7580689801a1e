read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set dut $::env(DUT_PATH)
set clamp_pattern "$::env(CLAMP_INSTANCE).*"

# Verilog reference of a net in the flat netlist: port bits as bit selects, other names escaped
proc net_ref {net} {
    set name [string map {\\ {}} [$net getName]]
    if {[llength [$net getBTerms]] > 0 || [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return "$::dut.$name"
    }
    return "$::dut.\\$name "
}

proc is_link {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "LINK"} {
        return 1
    }
    set region [$inst getRegion]
    if {$region ne "NULL" && [$region getName] eq "LINK"} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq "VDD_LINK"} {
                return 1
            }
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# SORT INSTANCES BY DOMAIN
set link_insts {}
set core_flops {}
set macros {}
set clamps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_link $inst]} {
        lappend link_insts $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isSequential]} {
        lappend core_flops $inst
    } elseif {[string match $clamp_pattern [$inst getName]]} {
        lappend clamps $inst
    }
}
if {[llength $link_insts] == 0 || [llength $core_flops] == 0 || [llength $clamps] == 0} {
    puts "ERROR: found [llength $link_insts] link cells, [llength $core_flops] core flops and [llength $clamps] clamps"
    exit 1
}

# LINK OUTPUTS TO FORCE
set forced [dict create]
foreach inst $link_insts {
    foreach net [output_nets $inst] {
        dict set forced [$net getName] $net
    }
}

set file [open $out_dir/link_force.vh w]
puts $file "localparam FORCED_NETS = [dict size $forced];"
puts $file ""
puts $file "task force_link_outputs;"
puts $file "  begin"
dict for {name net} $forced {
    puts $file "    force [net_ref $net] = 1'bx;"
}
puts $file "  end"
puts $file "endtask"
puts $file ""
puts $file "task release_link_outputs;"
puts $file "  begin"
dict for {name net} $forced {
    puts $file "    release [net_ref $net] ;"
}
puts $file "  end"
puts $file "endtask"
close $file

# CROSSINGS
# Every core cell with an output that reads a net driven from the link domain must be a clamp.
# Antenna diodes read nets too, but pass nothing on.
set crossing_sinks [dict create]
dict for {name net} $forced {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_link $inst] && [llength [output_nets $inst]] > 0} {
            dict set crossing_sinks [$inst getName] $inst
        }
    }
}
set unclamped {}
dict for {name inst} $crossing_sinks {
    if {![string match $clamp_pattern $name]} {
        lappend unclamped $name
    }
}

# CORE BITS TO WATCH
set watch {}
foreach group [list $core_flops $macros $clamps] {
    foreach inst $group {
        foreach net [output_nets $inst] {
            lappend watch [list [$inst getName] $net]
        }
    }
}

set file [open $out_dir/core_watch.vh w]
puts $file "localparam WATCH_BITS = [llength $watch];"
puts $file ""
puts $file "wire \[WATCH_BITS-1:0\] watch_bits = \{"
set last [expr {[llength $watch] - 1}]
for {set index $last} {$index >= 0} {incr index -1} {
    set net [lindex $watch $index 1]
    puts $file "  [net_ref $net][expr {$index > 0 ? "," : ""}]"
}
puts $file "\};"
puts $file ""
puts $file "function \[8*160-1:0\] watch_name(input integer index);"
puts $file "  case (index)"
for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $watch $index] inst_name net
    set net_name [string map {\\ {}} [$net getName]]
    puts $file "    $index: watch_name = \"[string map {\\ {}} $inst_name] ($net_name)\";"
}
puts $file "    default: watch_name = \"?\";"
puts $file "  endcase"
puts $file "endfunction"
close $file

set file [open $out_dir/domains.txt w]
puts $file "link_cells [llength $link_insts]"
puts $file "forced_nets [dict size $forced]"
puts $file "core_flops [llength $core_flops]"
puts $file "macros [llength $macros]"
puts $file "clamps [llength $clamps]"
puts $file "watched_bits [llength $watch]"
puts $file "crossing_sinks [dict size $crossing_sinks]"
puts $file "unclamped_sinks [llength $unclamped]"
foreach name $unclamped {
    puts $file "unclamped $name"
}
close $file
