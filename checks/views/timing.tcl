package require json
lassign $argv views out runs report tolerance
set name views_timing
set here [file dirname [file normalize [info script]]]
set started [clock seconds]
file mkdir $out

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing $path"
    }
}

# SIGN-OFF FIGURES
need $report
set handle [open $report]
if {[catch {json::json2dict [read $handle]} signoff]} {
    fail "$report does not read as JSON"
}
close $handle
if {![dict exists $signoff figures]} {
    fail "$report has no figures"
}
set figures [dict get $signoff figures]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# FLAT TIMING OF THE VIEWS
# One session for each mode and corner, as the sign-off times them
set rows {}
set off {}
foreach run $runs {
    lassign [split $run :] mode corner
    foreach file [list spfi_port.v spfi_port_${mode}_$corner.sdc spfi_port_$corner.spef] {
        need $views/$file
    }
    set result $out/${mode}_$corner.txt
    set log $out/${mode}_$corner.log
    file delete -force $result
    set libs $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner])
    if {[catch {exec env VIEWS=$views VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_LIBS=$libs VIEW_RESULT=$result \
            openroad -exit -no_init -threads $::env(NUM_CORES) [file join $here timing_session.tcl] > $log 2>@1}]} {
        fail "timing of $mode at $corner stopped, see $log"
    }
    need $result
    set measured {}
    set handle [open $result]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set measured {*}$line
    }
    close $handle
    foreach key {unannotated setup hold} {
        if {![dict exists $measured $key] || ![string is double -strict [dict get $measured $key]]} {
            fail "no $key figure in $result"
        }
    }

    # Every driver must take its wires from the SPEF
    if {[dict get $measured unannotated] > 0} {
        lappend off "$mode $corner [dict get $measured unannotated] unannotated drivers"
    }
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_[dict get $corner_names $corner]_ns
        if {![dict exists $figures $key]} {
            fail "no $key in $report"
        }
        set reference [dict get $figures $key]
        set views_slack [dict get $measured $check]
        set difference [expr {$views_slack - $reference}]
        lappend rows [list $mode $corner $check $reference $views_slack $difference]
        if {abs($difference) > $tolerance} {
            lappend off "$mode $corner $check"
        }
    }
}
if {[llength $rows] == 0} {
    fail "no mode and corner to time"
}

puts [format "%-8s %-5s %-6s %9s %9s %11s" mode corner check sign-off views difference]
foreach row $rows {
    puts [format "%-8s %-5s %-6s %9.4f %9.4f %+11.4f" {*}$row]
}
if {[llength $off]} {
    fail "[llength $off] off the sign-off by more than $tolerance ns or not annotated: [join $off {, }]"
}
puts "PASS $name [llength $rows] slacks within $tolerance ns of the sign-off, [expr {[clock seconds] - $started}] s"
