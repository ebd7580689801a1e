lassign $argv netlist chain output

set channel [open $netlist r]
set text [read $channel]
close $channel

# CONNECTIONS
# Flop outputs and the inputs of plain buffers and assignments, by the net they drive
foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(.*\S)\s*=\s*(.*\S)\s*$} $statement -> target source]} {
        set buffer_input($target) $source
        continue
    }
    if {![regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
        continue
    }
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    if {[string match sg13g2_sdf* $cell]} {
        set flop_of([dict get $connections Q]) $instance
        set scan_data($instance) [dict get $connections SCD]
        # An escaped name ends at white space, so the net keeps its text as written
        regexp {\.SCD\(([^()]*)\)} $pins -> scan_data_text($instance)
        set statement_of($instance) $statement
    } elseif {[lsort [dict keys $connections]] eq {A X}} {
        set buffer_input([dict get $connections X]) [dict get $connections A]
    }
}

proc driving_flop {net} {
    global flop_of buffer_input
    while {![info exists flop_of($net)]} {
        if {![info exists buffer_input($net)]} {
            puts stderr "net $net is driven by neither a scan flop nor a buffer"
            exit 1
        }
        set net $buffer_input($net)
    }
    return $flop_of($net)
}

# SKIP
# The last flop of the chain takes its scan data from the input of the flop before it, so the chain
# is one flop short
set last [driving_flop "scan_out\[$chain\]"]
set before [driving_flop $scan_data($last)]
set old $statement_of($last)
regexp -indices {\.SCD\(([^()]*)\)} $old -> pin_net
set new [string replace $old {*}$pin_net $scan_data_text($before)]
set start [string first $old $text]
set text [string replace $text $start [expr {$start + [string length $old] - 1}] $new]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "chain $chain: $last now takes $scan_data($before), so $before is skipped"
