set folder [lindex $argv 0]
set expected {}
foreach mode {func linkoff shift} {
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        lappend expected $mode.$corner
    }
}

# SESSIONS
set failures {}
set worst_slew 0.0
set table {}
foreach session $expected {
    set path $folder/$session.result
    if {![file exists $path]} {
        lappend failures "$session gave no result"
        continue
    }
    set handle [open $path]
    set result [read $handle]
    close $handle
    set worst_slew [expr {max($worst_slew, [dict get $result worst_slew])}]
    set slew_limit [dict get $result slew_limit]
    set parasitics [dict get $result parasitics]
    foreach failure [dict get $result failures] {
        lappend failures "$session: $failure"
    }
    dict for {clock figures} [dict get $result clocks] {
        lappend table [format "%-8s %-16s %-9s %5d %9s %7s %8s %8s" [dict get $result mode] [dict get $result corner] $clock \
            [dict get $figures sinks] [dict get $figures insertion] [dict get $figures skew] \
            [expr {[dict exists $figures macro_early] ? [dict get $figures macro_early] : "-"}] [dict get $figures slew]]
    }
}

puts [format "%-8s %-16s %-9s %5s %9s %7s %8s %8s" mode corner clock sinks insertion skew "macro" "slew"]
puts [format "%-8s %-16s %-9s %5s %9s %7s %8s %8s" "" "" "" "" (ns) (ns) "lead" (ns)]
foreach line $table {
    puts $line
}
if {[llength $failures]} {
    puts "FAIL clock_tree [llength $failures] faults: [join $failures {; }]"
    exit 1
}
set main [open $folder/func.slow_1p08V_125C.result]
set result [read $main]
close $main
set core [dict get $result clocks core_clk]
puts [format "PASS clock_tree core_clk func slow insertion %s ns skew %s ns, worst clock slew %.3f ns of %s over 3 modes and 2 corners, parasitics %s" \
    [dict get $core insertion] [dict get $core skew] $worst_slew $slew_limit $parasitics]
