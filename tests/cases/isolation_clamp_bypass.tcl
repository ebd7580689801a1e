read_db $::env(ODB)
set block [ord::get_db_block]

proc in_link {inst} {
    set supply [[$inst findITerm VDD] getNet]
    return [expr {$supply ne "NULL" && [$supply getName] eq "VDD_LINK"}]
}

# Core flops that a net reaches through at most eight levels of logic
proc flops_reached {net} {
    set reached [dict create]
    set seen [dict create]
    set nets [list $net]
    for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    dict set reached [$inst getName] 1
                } elseif {![dict exists $seen [$inst getName]]} {
                    dict set seen [$inst getName] 1
                    foreach output [$inst getITerms] {
                        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict size $reached]
}

# CLAMP WITH THE WIDEST REACH
set chosen ""
set chosen_reach -1
foreach inst [$block getInsts] {
    if {![string match "u_iso.*" [$inst getName]] || ![string match "sg13g2_and2_*" [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![in_link [$driver getInst]]} {
        continue
    }
    set reach [flops_reached [[$inst findITerm X] getNet]]
    if {$reach > $chosen_reach} {
        set chosen $inst
        set chosen_reach $reach
    }
}
if {$chosen eq ""} {
    puts "ERROR: no link-to-core clamp found"
    exit 1
}

# BYPASSED COPY
# The enable is tied high, so the clamp output follows the link net on its data input.
set name [string map {\\ {}} [$chosen getName]]
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set start [string first "\\$name " $text]
set stop [string first ";" $text $start]
if {$start < 0 || $stop < 0} {
    puts "ERROR: $name not found in $::env(NETLIST)"
    exit 1
}
set statement [string range $text $start $stop]
set edited [regsub {\.B\([^)]*\)} $statement {.B(1'b1)}]
if {$edited eq $statement} {
    puts "ERROR: no enable pin on $name"
    exit 1
}
set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file [string replace $text $start $stop $edited]
close $file
puts "bypassed clamp $name (data [string map {\\ {}} [[[$chosen findITerm A] getNet] getName]], $chosen_reach flops within eight levels)"
