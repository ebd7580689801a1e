lassign $argv netlist out_dir time_limit cell_dir sram_dir
set name check_mbist
set started [clock seconds]

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# NETLIST
# The bench names the macros in the bit order of MBIST_FAIL, so each name must be in the netlist
set macros {}
foreach buffer {u_txbuf u_rxbuf} {
    foreach bank {b0 b1} {
        foreach part {lo hi flag} {
            lappend macros $buffer.u_ram_${bank}_$part
        }
    }
}
set netlist_text [read_file $netlist]
set found [regexp -all -line {^\s*RM_IHPSG13_\w+\s} $netlist_text]
if {$found != [llength $macros]} {
    fail "the netlist has $found macros, not [llength $macros]"
}
foreach macro $macros {
    if {[string first "\\$macro.u_macro " $netlist_text] < 0} {
        fail "no macro instance $macro.u_macro in $netlist"
    }
}
unset netlist_text

# CELL MODELS
# Icarus settles a clock tree of zero-delay buffers one event after another, so a flop on a short
# branch can change its Q before a flop on a longer branch has sampled it. Every flop and latch output
# of the kit's model therefore gets 0.1 ns. FUNCTIONAL connects the SRAM pins without timing checks.
file mkdir $out_dir
set cells [read_file [file join $cell_dir sg13g2_stdcell.v]]
if {[regsub -all -line {^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {\1buf #(0.1) (\2, \3);} cells] == 0} {
    fail "no flop output to delay in the kit's cell model"
}
set delayed_cells [file join $out_dir sg13g2_stdcell_q_delay.v]
set channel [open $delayed_cells w]
puts -nonewline $channel $cells
close $channel
unset cells
set models [list [file join $cell_dir sg13g2_udp.v] $delayed_cells]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    lappend models [file join $sram_dir $macro.v]
}
foreach model $models {
    if {![file readable $model]} {
        fail "cannot read $model"
    }
}

# SIMULATION
set bench [file join [file dirname [info script]] mbist_tb.sv]
set image [file join $out_dir mbist.vvp]
set compile_log [file join $out_dir compile.log]
set run_log [file join $out_dir run.log]
file delete -force $image $run_log

if {[catch {exec timeout $time_limit iverilog -g2012 -DFUNCTIONAL -s mbist_tb -o $image \
        $bench $netlist {*}$models >& $compile_log}]} {
    fail "iverilog failed or timed out, see $compile_log"
}
set run_failed [catch {exec timeout $time_limit vvp -n $image >& $run_log}]
set seconds [expr {[clock seconds] - $started}]

# RESULTS
set results {}
set errors {}
set summary ""
set ended 0
foreach line [split [read_file $run_log] "\n"] {
    if {[regexp {^MACRO (\d+) (\S+) (pass|fail|unknown)$} $line -> index macro result]} {
        dict set results $index [list $macro $result]
    } elseif {[regexp {^MBIST status (0x\S+) fail (0x\S+) busy_from (-?\d+) done_by (-?\d+)} $line -> status fail_bits busy_from done_by]} {
        set summary [list $status $fail_bits $done_by]
    } elseif {[regexp {^ERROR (.*)$} $line -> what]} {
        lappend errors $what
    } elseif {[regexp {^BENCH END} $line]} {
        set ended 1
    }
}
if {$run_failed || !$ended || $summary eq ""} {
    fail "the simulation did not finish, see $run_log"
}
lassign $summary status fail_bits done_by

set report [file join $out_dir report.txt]
set channel [open $report w]
set failing {}
foreach index [lsort -integer [dict keys $results]] {
    lassign [dict get $results $index] macro result
    set line [format "%-3s %-22s %s" $index $macro $result]
    puts $line
    puts $channel $line
    if {$result ne "pass"} {
        lappend failing $macro
    }
}
puts $channel "STATUS $status, MBIST_FAIL $fail_bits, done $done_by core cycles after the start, run time $seconds s"
close $channel

if {[dict size $results] != [llength $macros]} {
    fail "[dict size $results] macro results in $run_log, not [llength $macros]"
}
if {[llength $failing] > 0} {
    fail "macros failing: [join $failing {, }] (MBIST_FAIL $fail_bits, STATUS $status)"
}
if {[llength $errors] > 0} {
    fail "[lindex $errors 0] (STATUS $status)"
}
puts "PASS $name [llength $macros] macros pass, done $done_by core cycles after the start, $seconds s"
