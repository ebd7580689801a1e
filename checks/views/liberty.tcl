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
# Every port is registered by a neighbour on its clock. The neighbours' clock buffers delay the clock
# to the arrival at the block's register that the port budgets count from, a neighbour's
# clock-to-output is the input budget and its setup the output budget, so that each path spends
# exactly the budget outside the block. The delays go in by SDF, as OpenSTA has no command for them.
# OpenSTA counts a port delay with a reference pin from the late arrival there in setup and from the
# early one in hold, at inputs and outputs alike. The launching buffer takes the early arrival as its
# minimum delay and the late one as its maximum, and the capturing buffer the other way round, since
# a capture clock is timed early in setup and late in hold.
proc write_wrapper {path mode latencies} {
    set periods [dict get $::mode_clock_periods $mode]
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
    dict for {clock period} $periods {
        foreach side {launch capture} {
            puts $verilog "  wire ${clock}_$side;"
            puts $verilog "  sg13g2_buf_16 ${clock}_${side}_tree (.A($clock), .X(${clock}_$side));"
        }
    }
    set connections {}
    foreach bus [lsort -unique [lmap entry $::ports {lindex $entry 2}]] {
        lappend connections ".$bus\($bus\)"
    }
    puts $verilog "  spfi_port u_block ([join $connections {, }]);"

    set sdc [open $path.sdc w]
    dict for {clock period} $periods {
        puts $sdc "create_clock -name $clock -period $period \[get_ports $clock\]"
        puts $sdc "set_clock_uncertainty -setup [dict get $::uncertainty setup] \[get_clocks $clock\]"
        puts $sdc "set_clock_uncertainty -hold [dict get $::uncertainty hold] \[get_clocks $clock\]"
    }
    puts $sdc "set pin_load \[get_property \[lindex \[get_lib_pins */sg13g2_dfrbpq_1/D\] 0\] capacitance\]"
    set sdf [open $path.sdf w]
    puts $sdc "set_propagated_clock \[all_clocks\]"
    puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"spfi_port_neighbours\") (TIMESCALE 1ns)"
    dict for {clock arrival} $latencies {
        lassign $arrival early late
        foreach {side min max} [list launch $early $late capture $late $early] {
            puts $sdf " (CELL (CELLTYPE \"sg13g2_buf_16\") (INSTANCE ${clock}_${side}_tree)"
            puts $sdf "  (DELAY (ABSOLUTE (IOPATH A X (${min}::${max}) (${min}::${max})))))"
        }
    }
    set index 0
    dict for {port fields} $::port_group {
        lassign $fields group direction clock budget
        set budget [group_budget $mode $group $budget]
        set cell [expr {$direction eq "input" ? "launch" : "capture"}]_$index
        set outside [expr {$budget eq "-" ? 0.0 : $budget}]
        puts -nonewline $sdf " (CELL (CELLTYPE \"sg13g2_dfrbpq_1\") (INSTANCE $cell)"
        if {$direction eq "input"} {
            puts $verilog "  sg13g2_dfrbpq_1 $cell (.CLK(${clock}_launch), .D(stimulus), .RESET_B(reset_n), .Q($port));"
            puts $sdf " (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.0::$outside) (0.0::$outside)))))"
        } else {
            puts $verilog "  sg13g2_dfrbpq_1 $cell (.CLK(${clock}_capture), .D($port), .RESET_B(reset_n), .Q());"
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

# SUPPLY OF EACH PORT
# From the supply netlist: an output takes the supply of the cell that drives it, an input VDD_CORE if
# any cell on its net sits on VDD_CORE and VDD_LINK if all of them sit there, and a pin that reaches no
# cell VDD_CORE. Diodes and other cells without function are not counted. Pin directions and cell
# classes come from the LEFs.
set pin_directions {}
set physical_cells {}
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    set macro ""
    set pin ""
    foreach line [read_lines $lef] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
            set pin $pin_name
        } elseif {[regexp {^\s*CLASS\s+(CORE\s+(?:ANTENNACELL|SPACER|WELLTAP)|ENDCAP)} $line]} {
            lappend physical_cells $macro
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            dict set pin_directions $macro $pin [string tolower $direction]
        }
    }
}

proc bare_name {name} {
    return [string trim [string trimleft [string trim $name] "\\"]]
}

need $views/spfi_port.pwr.v
set handle [open $views/spfi_port.pwr.v]
set text [read $handle]
close $handle
set supply_ports {}
set aliases {}
set net_cells {}
foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
        if {$direction eq "inout"} {
            continue
        }
        if {$high eq ""} {
            dict set supply_ports $port $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set supply_ports "$port\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> port net]} {
        dict set aliases $port [bare_name $net]
    } elseif {[regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} {
        if {$master in $physical_cells || $master eq "module"} {
            continue
        }
        set supply ""
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(([^()]*)\)} $body] {
            set pin [bare_name $pin]
            if {$pin in {VDD VDD!}} {
                set supply [bare_name $net]
            } elseif {$pin ni {VSS VSS! VDDARRAY!}} {
                lappend connections $pin [string map {"{" "" "}" ""} $net]
            }
        }
        if {$supply eq ""} {
            fail "cell $instance ($master) of spfi_port.pwr.v has no supply pin"
        }
        foreach {pin nets} $connections {
            set direction input
            foreach key [list $pin "$pin\[0\]"] {
                if {[dict exists $pin_directions $master $key]} {
                    set direction [dict get $pin_directions $master $key]
                }
            }
            foreach net [split $nets ,] {
                dict lappend net_cells [bare_name $net] [list $supply $direction]
            }
        }
    }
}
if {[dict size $supply_ports] == 0} {
    fail "no ports read from spfi_port.pwr.v"
}

set expected_supply {}
dict for {port direction} $supply_ports {
    set net [expr {[dict exists $aliases $port] ? [dict get $aliases $port] : $port}]
    set supplies {}
    if {[dict exists $net_cells $net]} {
        foreach cell [dict get $net_cells $net] {
            lassign $cell supply cell_direction
            if {$direction eq "input" || $cell_direction eq "output"} {
                lappend supplies $supply
            }
        }
    }
    dict set expected_supply $port [expr {"VDD_CORE" in $supplies || [llength $supplies] == 0 ? "VDD_CORE" : [lindex $supplies 0]}]
}

# Supplies of one model against the netlist, and its voltages against the corner's Liberty
proc check_supplies {lib voltage} {
    set problems {}
    set file [file tail $lib]
    set maps {}
    set pg_pins {}
    set related {}
    set pin ""
    foreach line [read_lines $lib] {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} $line -> supply value]} {
            dict set maps $supply $value
        } elseif {[regexp {^\s*pg_pin\s*\(\s*(\w+)\s*\)} $line -> supply]} {
            set pin ""
            set pg_pin $supply
        } elseif {[regexp {^\s*pg_type\s*:\s*(\w+)} $line -> type]} {
            dict set pg_pins $pg_pin $type
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set related $pin {}
        } elseif {$pin ne "" && [regexp {^\s*(related_power_pin|related_ground_pin)\s*:\s*"?(\w+)"?\s*;} $line -> attribute supply]} {
            dict set related $pin $attribute $supply
        }
    }
    foreach {supply value type} [list VDD_CORE $voltage primary_power VDD_LINK $voltage primary_power VSS 0.0 primary_ground] {
        if {![dict exists $maps $supply] || abs([dict get $maps $supply] - $value) > 1e-6} {
            lappend problems "$file voltage_map of $supply is not $value V"
        }
        if {![dict exists $pg_pins $supply] || [dict get $pg_pins $supply] ne $type} {
            lappend problems "$file has no $type pg_pin $supply"
        }
    }
    dict for {port supply} $::expected_supply {
        if {![dict exists $related $port]} {
            lappend problems "$file has no pin $port"
            continue
        }
        foreach {attribute wanted} [list related_power_pin $supply related_ground_pin VSS] {
            set given [expr {[dict exists $related $port $attribute] ? [dict get $related $port $attribute] : "none"}]
            if {$given ne $wanted} {
                lappend problems "$file $port $attribute $given against $wanted in spfi_port.pwr.v"
            }
        }
    }
    if {[dict size $related] != [dict size $::expected_supply]} {
        lappend problems "$file has [dict size $related] pins for [dict size $::expected_supply] ports"
    }
    return $problems
}

# The early model must equal the model but for its delay tables
proc check_pair {lib early_lib} {
    set lines [read_lines $lib]
    set early_lines [read_lines $early_lib]
    if {[llength $lines] != [llength $early_lines]} {
        return [list "[file tail $early_lib] has [llength $early_lines] lines for [llength $lines]"]
    }
    set table ""
    set differing 0
    foreach line $lines early_line $early_lines {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
        if {$line ne $early_line && ![string match library* $line] && !([string match *values(* $line] && $table in {cell_rise cell_fall})} {
            incr differing
        }
    }
    return [expr {$differing ? [list "[file tail $early_lib] differs from [file tail $lib] in $differing lines outside the delay tables"] : {}}]
}

# MODELS
file mkdir $out
set compared 0
set worst 0.0
set mismatches {}
set problems {}
set table {}
foreach model $models {
    lassign [split $model :] mode corner
    set lib $views/[expr {$mode eq "func" ? "spfi_port_$corner.lib" : "spfi_port_${mode}_$corner.lib"}]
    set early_lib [file rootname $lib]_early.lib
    need $lib
    need $early_lib
    need $views/spfi_port_$corner.spef
    set libs $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner])
    set block_result $out/block_${mode}_$corner.txt
    set model_result $out/model_${mode}_$corner.txt
    set wrapper $out/wrapper_${mode}_$corner
    file delete -force $block_result $model_result

    set voltage ""
    foreach line [read_lines [lindex $libs 0]] {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
            break
        }
    }
    if {$voltage eq ""} {
        fail "no nom_voltage in [lindex $libs 0]"
    }
    foreach file [list $lib $early_lib] {
        lappend problems {*}[check_supplies $file $voltage]
    }
    lappend problems {*}[check_pair $lib $early_lib]

    run "block timing $mode $corner" $out/block_${mode}_$corner.log \
        env VIEWS=$views VIEW_CORNER=$corner VIEW_LIBS=$libs VIEW_SDC=$::env(CONSTRAINTS_DIR)/spfi_port_$mode.sdc \
        VIEW_RESULT=$block_result openroad -exit -no_init -threads $::env(NUM_CORES) [file join $here block_timing.tcl]
    need $block_result
    set block {}
    set latencies {}
    foreach line [read_lines $block_result] {
        if {[lindex $line 0] eq "latency"} {
            lassign $line - clock early late pin
            if {[dict exists $latencies $clock]} {
                fail "two reference registers for $clock in $block_result"
            }
            dict set latencies $clock [list $early $late]
            lappend table [format "%-8s %-5s latency %-8s early %.4f late %.4f ns at %s" $mode $corner $clock $early $late $pin]
        } else {
            lassign $line label group direction check count slack
            dict set block $group,$direction,$check $slack
        }
    }
    foreach clock [dict keys [dict get $mode_clock_periods $mode]] {
        if {![dict exists $latencies $clock]} {
            fail "no reference register for $clock in $block_result"
        }
    }

    write_wrapper $wrapper $mode $latencies
    run "model timing $mode $corner" $out/model_${mode}_$corner.log \
        env VIEW_LIBS=[lindex $libs 0] VIEW_MODEL=$lib VIEW_MODEL_EARLY=$early_lib VIEW_WRAPPER=$wrapper \
        VIEW_RESULT=$model_result sta -no_init -no_splash -exit [file join $here model_timing.tcl]
    need $model_result

    foreach line [read_lines $model_result] {
        lassign $line label group direction check count slack
        set key $group,$direction,$check
        foreach {g d c b p} $port_groups {
            if {$g eq $group && $d eq $direction} {
                set budget [group_budget $mode $g $b]
            }
        }
        if {![dict exists $block $key]} {
            fail "no block slack for $group $direction $check in $block_result"
        }
        set own [dict get $block $key]
        if {$budget eq "-"} {
            set verdict "not compared"
        } elseif {$slack eq "none" || $own eq "none"} {
            set verdict [expr {$slack eq $own ? "both unconstrained" : "MISMATCH"}]
        } else {
            set difference [expr {$slack - $own}]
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
        set show [lmap value [list $own $slack] {if {$value eq "none"} {string cat none} else {format %.4f $value}}]
        lappend table [format "%-8s %-5s %-14s %-3s %-5s block %8s  model %8s  %s" \
            $mode $corner $group $direction $check {*}$show $verdict]
    }
}

foreach line $table {
    puts $line
}
foreach problem $problems {
    puts $problem
}
set seconds [expr {[clock seconds] - $started}]
set faults {}
if {[llength $mismatches]} {
    lappend faults "[llength $mismatches] groups differ by more than $tolerance ns from the block with its derates: [join [lrange $mismatches 0 4] {, }]"
}
if {[llength $problems]} {
    lappend faults "[llength $problems] faults in the supplies or the early models: [join [lrange $problems 0 2] {, }]"
}
if {$compared == 0} {
    lappend faults "no group slack compared"
}
if {[llength $faults]} {
    fail [join $faults "; "]
}
puts [format "PASS %s %d models with their early models, %d group slacks within %.3f ns of the block timed with its derates (worst %.4f ns), supplies of %d pins as in spfi_port.pwr.v, %d s" \
    $name [llength $models] $compared $tolerance $worst [dict size $expected_supply] $seconds]
