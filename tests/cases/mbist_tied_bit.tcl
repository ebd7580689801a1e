lassign $argv netlist macro bit output

set channel [open $netlist r]
set text [read $channel]
close $channel

# TIE
# One bit of the macro's BIST write data is tied low, so the read passes that expect a one there fail
set start [string first "\\$macro.u_macro " $text]
if {$start < 0} {
    puts stderr "no instance $macro.u_macro in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regexp -indices {\.A_BIST_DIN\(\{([^{}]*)\}\)} $statement -> range]} {
    puts stderr "A_BIST_DIN of $macro is not a list of nets"
    exit 1
}
set nets [split [string range $statement {*}$range] ","]
set position [expr {[llength $nets] - 1 - $bit}]
set old_net [string trim [lindex $nets $position]]
lset nets $position "1'b0"
set statement [string replace $statement {*}$range [join $nets ","]]
set text [string replace $text $start $end $statement]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "$macro: A_BIST_DIN\[$bit\] tied low instead of $old_net"
