lassign $argv views out models tolerance
set name views_liberty
set here [file dirname [file normalize [info script]]]
source [file join $here groups.tcl]
set started [clock seconds]

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

proc run {label log args} {
    if {[catch {exec {*}$args > $log 2>@1}]} {
        fail "$label stopped, see $log"
    }
}

# PORTS OF THE NETLIST
need $views/spfi_port.v
set ports {}
set handle [open $views/spfi_port.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low port]} {
        if {$high eq ""} {
            lappend ports [list $port $direction $port]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports [list "$port\[$bit\]" $direction $port $bit]
            }
        }
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
    }
}
close $handle

# Each port's group, clock and budget
set port_group {}
foreach entry $ports {
    lassign $entry port direction
    if {$port in {core_clk apb_clk}} {
        continue
    }
    set found 0
    foreach {group group_direction clock budget patterns} $port_groups {
        if {"${group_direction}put" eq $direction && [port_matches $port $patterns]} {
            dict set port_group $port [list $group $direction $clock $budget]
            set found 1
            break
        }
    }
    if {!$found} {
        fail "port $port belongs to no interface group"
    }
}

# WRAPPER
# Every port is registered by a neighbour on its clock. The neighbours' clock buffer delays the clock
# by the arrival at the block's register that the port budgets count from, a neighbour's
# clock-to-output is the input budget and its setup the output budget, so that each path spends
# exactly the budget outside the block. The delays go in by SDF, as OpenSTA has no command for them.
proc write_wrapper {path latencies} {
    set verilog [open $path.v w]
    puts $verilog "module spfi_port_neighbours (core_clk, apb_clk, stimulus, reset_n);"
    puts $verilog "  input core_clk, apb_clk, stimulus, reset_n;"
    set buses {}
    foreach entry $::ports {
        lassign $entry port direction bus bit
        if {$bit ne ""} {
            dict set buses $bus [expr {[dict exists $buses $bus] ? max([dict get $buses $bus], $bit) : $bit}]
        }
    }
    dict for {bus high} $buses {
        puts $verilog "  wire \[$high:0\] $bus;"
    }
    foreach entry $::ports {
        lassign $entry port direction bus bit
        if {$bit eq "" && $port ni {core_clk apb_clk}} {
            puts $verilog "  wire $port;"
        }
    }
    dict for {clock period} $::clock_periods {
        puts $verilog "  wire ${clock}_neighbours;"
        puts $verilog "  sg13g2_buf_16 ${clock}_tree (.A($clock), .X(${clock}_neighbours));"
    }
    set connections {}
    foreach bus [lsort -unique [lmap entry $::ports {lindex $entry 2}]] {
        lappend connections ".$bus\($bus\)"
    }
    puts $verilog "  spfi_port u_block ([join $connections {, }]);"

    set sdc [open $path.sdc w]
    dict for {clock period} $::clock_periods {
        puts $sdc "create_clock -name $clock -period $period \[get_ports $clock\]"
        puts $sdc "set_clock_uncertainty -setup [dict get $::uncertainty setup] \[get_clocks $clock\]"
        puts $sdc "set_clock_uncertainty -hold [dict get $::uncertainty hold] \[get_clocks $clock\]"
    }
    puts $sdc "set pin_load \[get_property \[lindex \[get_lib_pins */sg13g2_dfrbpq_1/D\] 0\] capacitance\]"
    set sdf [open $path.sdf w]
    puts $sdc "set_propagated_clock \[all_clocks\]"
    puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"spfi_port_neighbours\") (TIMESCALE 1ns)"
    dict for {clock latency} $latencies {
        puts $sdf " (CELL (CELLTYPE \"sg13g2_buf_16\") (INSTANCE ${clock}_tree)"
        puts $sdf "  (DELAY (ABSOLUTE (IOPATH A X (${latency}::${latency}) (${latency}::${latency})))))"
    }
    set index 0
    dict for {port fields} $::port_group {
        lassign $fields group direction clock budget
        set cell [expr {$direction eq "input" ? "launch" : "capture"}]_$index
        set outside [expr {$budget eq "-" ? 0.0 : $budget}]
        puts -nonewline $sdf " (CELL (CELLTYPE \"sg13g2_dfrbpq_1\") (INSTANCE $cell)"
        if {$direction eq "input"} {
            puts $verilog "  sg13g2_dfrbpq_1 $cell (.CLK(${clock}_neighbours), .D(stimulus), .RESET_B(reset_n), .Q($port));"
            puts $sdf " (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.0::$outside) (0.0::$outside)))))"
        } else {
            puts $verilog "  sg13g2_dfrbpq_1 $cell (.CLK(${clock}_neighbours), .D($port), .RESET_B(reset_n), .Q());"
            puts $sdf " (TIMINGCHECK (SETUP D (posedge CLK) ($outside)) (HOLD D (posedge CLK) (0.0))))"
            puts $sdc "set_load \[expr {$::output_load - \$pin_load}\] \[get_nets {$port}\]"
        }
        incr index
    }
    puts $sdf ")"
    close $sdf
    puts $verilog "endmodule"
    close $verilog
    close $sdc
}

# MODELS
file mkdir $out
set compared 0
set worst 0.0
set mismatches {}
set table {}
foreach model $models {
    lassign [split $model :] mode corner
    set lib $views/[expr {$mode eq "func" ? "spfi_port_$corner.lib" : "spfi_port_${mode}_$corner.lib"}]
    need $lib
    need $views/spfi_port_$corner.spef
    set libs $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner])
    set block_result $out/block_${mode}_$corner.txt
    set model_result $out/model_${mode}_$corner.txt
    set wrapper $out/wrapper_${mode}_$corner
    file delete -force $block_result $model_result

    run "block timing $mode $corner" $out/block_${mode}_$corner.log \
        env VIEWS=$views VIEW_CORNER=$corner VIEW_LIBS=$libs VIEW_SDC=$::env(CONSTRAINTS_DIR)/spfi_port_$mode.sdc \
        VIEW_RESULT=$block_result openroad -exit -no_init -threads $::env(NUM_CORES) [file join $here block_timing.tcl]
    need $block_result
    set block {}
    set latencies {}
    foreach line [read_lines $block_result] {
        if {[lindex $line 0] eq "latency"} {
            lassign $line - clock mean late early pin
            dict set latencies $clock $mean
            lappend table [format "%-8s %-5s latency %-8s %.4f ns at %s" $mode $corner $clock $mean $pin]
        } else {
            lassign $line label group direction check count slack
            dict set block $label $group,$direction,$check $slack
        }
    }
    foreach clock [dict keys $clock_periods] {
        if {![dict exists $latencies $clock]} {
            fail "no reference register for $clock in $block_result"
        }
    }

    write_wrapper $wrapper $latencies
    run "model timing $mode $corner" $out/model_${mode}_$corner.log \
        env VIEW_LIBS=[lindex $libs 0] VIEW_MODEL=$lib VIEW_WRAPPER=$wrapper VIEW_RESULT=$model_result \
        sta -no_init -no_splash -exit [file join $here model_timing.tcl]
    need $model_result

    foreach line [read_lines $model_result] {
        lassign $line label group direction check count slack
        set key $group,$direction,$check
        foreach {g d c b p} $port_groups {
            if {$g eq $group && $d eq $direction} {
                set budget $b
            }
        }
        set own [dict get $block block $key]
        set nominal [dict get $block nominal $key]
        if {$budget eq "-"} {
            set verdict "not compared"
        } elseif {$slack eq "none" || $nominal eq "none"} {
            set verdict [expr {$slack eq $nominal ? "both unconstrained" : "MISMATCH"}]
        } else {
            set difference [expr {$slack - $nominal}]
            set worst [expr {max($worst, abs($difference))}]
            incr compared
            set verdict [format "%+.4f" $difference]
            if {abs($difference) > $tolerance} {
                set verdict "MISMATCH $verdict"
            }
        }
        if {[string match MISMATCH* $verdict]} {
            lappend mismatches "$mode $corner $group $direction $check"
        }
        set show {}
        foreach value [list $own $nominal $slack] {
            lappend show [expr {$value eq "none" ? "none" : "[format %.4f $value]"}]
        }
        lappend table [format "%-8s %-5s %-14s %-3s %-5s block %8s  without derates %8s  model %8s  %s" \
            $mode $corner $group $direction $check {*}$show $verdict]
    }
}

foreach line $table {
    puts $line
}
set seconds [expr {[clock seconds] - $started}]
if {[llength $mismatches]} {
    fail "[llength $mismatches] groups differ by more than $tolerance ns from the block: [join [lrange $mismatches 0 4] {, }]"
}
puts [format "PASS %s %d models, %d group slacks within %.3f ns of the block timed without derates (worst %.4f ns), %d s" \
    $name [llength $models] $compared $tolerance $worst $seconds]
