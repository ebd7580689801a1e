lassign $argv netlist description out_dir time_limit cell_dir sram_dir
set name check_scan_shift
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

# Port bit of a DEF pin name such as scan_in[3] or scan_in\[3\]
proc pin_bit {pin port} {
    if {![regexp "^${port}\\\\?\\\[(\\d+)\\\\?\\\]\$" $pin -> bit]} {
        fail "chain pin $pin is not a bit of $port"
    }
    return $bit
}

# SCAN DESCRIPTION
# Each chain is {index scan_in_bit scan_out_bit length clock}

# Flops of an ORDERED or FLOATING list, whose entries read "name ( IN SCD ) ( OUT Q )" with an
# optional "BITS n", or "( name SCD Q )"
proc element_count {elements} {
    set count 0
    foreach group [regexp -all -inline {\([^()]*\)} $elements] {
        if {![regexp {^\(\s*(IN|OUT)\s} $group]} {
            incr count
        }
    }
    set last_bits 1
    foreach token [regsub -all {\([^()]*\)} $elements " "] {
        if {$token eq "BITS"} {
            set last_bits 0
        } elseif {$last_bits == 0} {
            if {![string is integer -strict $token]} {
                fail "unparsed BITS entry in the scan description"
            }
            incr count [expr {$token - 1}]
            set last_bits 1
        } else {
            incr count
        }
    }
    return $count
}

proc read_scandef {text} {
    set start [string first "SCANCHAINS" $text]
    set end [string first "END SCANCHAINS" $text]
    if {$start < 0 || $end < $start
            || ![regexp {^SCANCHAINS\s+(\d+)\s*;(.*)$} [string range $text $start [expr {$end - 1}]] -> declared body]} {
        fail "no SCANCHAINS section in the scan description"
    }
    set chains {}
    foreach statement [split $body ";"] {
        if {[string trim $statement] eq ""} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> chain_name rest]} {
            fail "unparsed scan chain entry: [string range [string trim $statement] 0 80]"
        }
        set length 0
        set clock ""
        set scan_in ""
        set scan_out ""
        foreach part [lrange [split $rest "+"] 1 end] {
            set part [string trim $part]
            if {[regexp {^START\s+PIN\s+(\S+)$} $part -> pin]} {
                set scan_in [pin_bit $pin scan_in]
            } elseif {[regexp {^STOP\s+PIN\s+(\S+)$} $part -> pin]} {
                set scan_out [pin_bit $pin scan_out]
            } elseif {[regexp {^PARTITION\s+(\S+)} $part -> clock]} {
            } elseif {[regexp {^(ORDERED|FLOATING)\s+(.*)$} $part -> - elements]} {
                incr length [element_count $elements]
            } elseif {[regexp {^(START|STOP)\s} $part]} {
                fail "chain $chain_name does not start and stop at pins: $part"
            }
        }
        if {$scan_in eq "" || $scan_out eq "" || $length == 0} {
            fail "chain $chain_name lacks START PIN, STOP PIN or flops"
        }
        lappend chains [list [llength $chains] $scan_in $scan_out $length $clock]
    }
    if {[llength $chains] != $declared} {
        fail "SCANCHAINS declares $declared chains and lists [llength $chains]"
    }
    return $chains
}

# Lines of the placement summary: chain INDEX core|link CLOCK LENGTH FIRST LAST
proc read_summary {text} {
    set chains {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^chain\s+(\d+)\s+(core|link)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> index domain clock length]} {
            fail "unparsed line in the scan description: $line"
        }
        if {$index != [llength $chains]} {
            fail "chain $index is out of order in the scan description"
        }
        lappend chains [list $index $index $index $length $clock]
    }
    return $chains
}

set text [read_file $description]
if {[regexp {SCANCHAINS} $text]} {
    set chains [read_scandef $text]
} else {
    set chains [read_summary $text]
}

# NETLIST
# Every scan_in and scan_out bit belongs to one chain, and every scan flop to some chain
set netlist_text [read_file $netlist]
if {![regexp -line {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $netlist_text -> top_bit]} {
    fail "no scan_in port in $netlist"
}
set ports [expr {$top_bit + 1}]
if {[llength $chains] != $ports} {
    fail "[llength $chains] chains described for $ports scan_in bits"
}
foreach chain $chains {
    lassign $chain index scan_in scan_out length
    if {$scan_in >= $ports || $scan_out >= $ports} {
        fail "chain $index names scan_in\[$scan_in\] or scan_out\[$scan_out\], beyond the ports"
    }
    lappend in_bits $scan_in
    lappend out_bits $scan_out
    incr described $length
}
if {[llength [lsort -unique $in_bits]] != $ports || [llength [lsort -unique $out_bits]] != $ports} {
    fail "chains share scan_in or scan_out bits: in $in_bits, out $out_bits"
}
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} $netlist_text]
unset netlist_text
if {$scan_flops != $described} {
    fail "the chains hold $described flops and the netlist has $scan_flops scan flops"
}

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
set bench [file join [file dirname [info script]] scan_shift_tb.sv]
set image [file join $out_dir scan_shift.vvp]
set compile_log [file join $out_dir compile.log]
set run_log [file join $out_dir run.log]
file delete -force $image $run_log

if {[catch {exec timeout $time_limit iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $image \
        $bench $netlist {*}$models >& $compile_log}]} {
    fail "iverilog failed or timed out, see $compile_log"
}

set plusargs [list +chains=[llength $chains]]
foreach chain $chains {
    lassign $chain index scan_in scan_out length
    lappend plusargs +scan_in_$index=$scan_in +scan_out_$index=$scan_out +length_$index=$length
}
set run_failed [catch {exec timeout $time_limit vvp -n $image {*}$plusargs >& $run_log}]
set seconds [expr {[clock seconds] - $started}]

# RESULTS
set results {}
set ended 0
foreach line [split [read_file $run_log] "\n"] {
    if {[regexp {^CHAIN (\d+) scan_in (\d+) scan_out (\d+) expected (\d+) seen (-?\d+) matches (\d+) first_known (-?\d+) result (\w+)$} \
            $line -> index scan_in scan_out expected seen matches first_known result]} {
        dict set results $index [list $scan_in $scan_out $expected $seen $matches $first_known $result]
    } elseif {[regexp {^BENCH END} $line]} {
        set ended 1
    } elseif {[regexp {^ERROR} $line]} {
        fail "bench: $line"
    }
}
if {$run_failed || !$ended} {
    fail "the simulation did not finish, see $run_log"
}

set report [file join $out_dir report.txt]
set channel [open $report w]
set heading [format "%-6s %-9s %-8s %-9s %-9s %-6s %s" chain clock scan_in scan_out expected seen result]
puts $heading
puts $channel $heading
set wrong {}
set lengths {}
foreach chain $chains {
    lassign $chain index - - - clock
    if {![dict exists $results $index]} {
        close $channel
        fail "no result for chain $index in $run_log"
    }
    lassign [dict get $results $index] scan_in scan_out expected seen matches first_known result
    set seen_text [expr {$seen < 0 ? "none" : $seen}]
    set line [format "%-6s %-9s %-8s %-9s %-9s %-6s %s" $index $clock $scan_in $scan_out $expected $seen_text $result]
    puts $line
    puts $channel $line
    lappend lengths $expected
    if {$result ne "ok"} {
        if {$seen < 0 && $first_known < 0} {
            lappend wrong "chain $index length $expected expected, scan_out stayed unknown"
        } elseif {$seen < 0} {
            lappend wrong "chain $index length $expected expected, pattern not seen (first known bit after $first_known shifts)"
        } elseif {$matches > 1} {
            lappend wrong "chain $index pattern seen at $matches offsets"
        } else {
            lappend wrong "chain $index length $expected expected, $seen seen"
        }
    }
}
puts $channel "run time $seconds s"
close $channel

if {[llength $wrong] > 0} {
    fail "[join $wrong {; }]"
}
puts "PASS $name [llength $chains] chains, $described flops, lengths [join $lengths /] seen as described, $seconds s"
