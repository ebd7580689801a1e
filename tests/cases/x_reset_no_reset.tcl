read_db $::env(ODB)
set block [ord::get_db_block]
set port $::env(PORT)

# FLOP BEHIND THE PORT
# Walk back from the port through buffers and inverters to the register that drives it.
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
    puts "ERROR: no port $port"
    exit 1
}
set net [$bterm getNet]
set flop ""
for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set flop $inst
    } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        set net [[$inst findITerm A] getNet]
    } else {
        break
    }
}
if {$flop eq "" || [$flop findITerm RESET_B] eq "NULL"} {
    puts "ERROR: no flop with a reset drives $port"
    exit 1
}

# COPY WITHOUT THAT RESET
set name [string map {\\ {}} [$flop getName]]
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
set edited [regsub {\.RESET_B\([^)]*\)} $statement {.RESET_B(1'b1)}]
set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file [string replace $text $start $stop $edited]
close $file
puts "reset removed from $name, which drives $port"
