lassign $argv netlist out_dir time_limit cell_dir sram_dir case_set
set name check_mbist_faults
set started [clock seconds]
set here [file dirname [info script]]

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        return ""
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# CASES
# name, macro, kind, address, other address, bit, value and, for a read flip, the mask. A stuck cell and
# address faults in 256x32 and 256x16 macros: an alias between rows of unlike background (43 read as
# 100) and of like background (200 read as 8), and stuck address bits 0, 3 and 7; and a run with the
# fault model in place but no fault. The escape is a fault that the memory test cannot see: a bit
# flipped on port A's read data, a port that only the writes use.
set case_sets {
    detected {
        {no_fault          u_txbuf.u_ram_b0_lo   0 0   0   0  0}
        {stuck_cell_32     u_txbuf.u_ram_b0_lo   1 90  0   17 1}
        {stuck_cell_16     u_rxbuf.u_ram_b1_flag 1 195 0   11 0}
        {address_alias_32  u_rxbuf.u_ram_b0_hi   2 100 43  0  0}
        {address_alias_16  u_txbuf.u_ram_b0_flag 2 8   200 0  0}
        {address_bit0_16   u_txbuf.u_ram_b1_flag 3 0   0   0  1}
        {address_bit3_32   u_txbuf.u_ram_b0_hi   3 0   0   3  0}
        {address_bit7_16   u_rxbuf.u_ram_b0_flag 3 0   0   7  1}
    }
    escape {
        {port_a_read_escape u_txbuf.u_ram_b0_hi  5 17  0   0  0  1}
    }
}
if {![dict exists $case_sets $case_set]} {
    fail "no case set $case_set"
}

# RUNS
# Each case runs the project's MBIST check on the netlist with the fault models in place of the kit's
set results {}
foreach case [dict get $case_sets $case_set] {
    lassign $case case_name macro kind address other bit value mask
    if {$mask eq ""} {
        set mask 0
    }
    set case_dir [file join $out_dir $case_name]
    set model_dir [file join $case_dir models]
    file delete -force $case_dir
    file mkdir $case_dir
    if {[catch {exec tclsh [file join $here fault_models.tcl] $sram_dir $model_dir $macro $kind $address $other \
                    $bit $value $mask >& [file join $case_dir models.log]}]} {
        fail "$case_name: the fault models could not be made, see [file join $case_dir models.log]"
    }
    catch {exec tclsh [file join $here .. mbist mbist.tcl] $netlist $case_dir $time_limit $cell_dir $model_dir \
               > [file join $case_dir check.log] 2>@1}
    set verdict [lindex [split [string trim [read_file [file join $case_dir check.log]]] "\n"] end]

    # The fault must be in exactly the chosen macro
    set planted [regexp -all -line {^FAULT kind} [read_file [file join $case_dir run.log]]]
    set expected_planted [expr {$kind != 0}]
    if {$planted != $expected_planted} {
        fail "$case_name: the fault was planted in $planted macros, not $expected_planted ($verdict)"
    }

    if {[regexp {^PASS check_mbist } $verdict]} {
        set failing {}
    } elseif {[regexp {^FAIL check_mbist macros failing: (.*) \(MBIST_FAIL (\S+), STATUS (\S+)\)$} $verdict -> list fail_bits]} {
        set failing [split [string map {", " ,} $list] ,]
    } else {
        fail "$case_name: the memory test did not complete: $verdict"
    }
    set expected [expr {$kind == 0 ? {} : [list $macro]}]
    set seen [expr {[llength $failing] == 0 ? "none" : [join $failing {, }]}]
    puts [format "%-20s %-22s failing: %s" $case_name $macro $seen]
    if {$failing ne $expected} {
        set wanted [expr {$kind == 0 ? "no macro" : "$macro alone"}]
        fail "$case_name: $wanted should fail, MBIST reports failing: $seen"
    }
    lappend results $case_name
}
puts "PASS $name [llength $results] cases, each with exactly the faulted macro failing: [join $results {, }], [expr {[clock seconds] - $started}] s"
