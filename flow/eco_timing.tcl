source $::env(FLOW_DIR)/common.tcl

# Functional timing of the finished ECO layout's extracted wires at one corner, held to the ECO's
# setup and hold goals before the GDS is written
set corner $::env(ECO_CORNER)
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF_DIR)/$design.final.$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set check [dict get {slow max fast min} $corner]
set limit [dict get [dict create slow $::env(ECO_SETUP_MIN) fast $::env(ECO_HOLD_MIN)] $corner]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/worst_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt

# The new cells' own paths and the block's worst path are both held to the goals
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(ECO_TAG)_* [$inst getName]]} {
        lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
}
if {![llength $new_pins]} {
    puts "no new cell in the database"
    exit 1
}
report_checks -path_delay $check -through $new_pins -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $out/eco_paths_$corner.rpt
set eco_slack ""
set handle [open $out/eco_paths_$corner.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> value] && ($eco_slack eq "" || $value < $eco_slack)} {
        set eco_slack $value
    }
}
close $handle
if {$eco_slack eq ""} {
    puts "no path through the new cells was timed"
    exit 1
}

set kind [dict get {max setup min hold} $check]
set handle [open $out/timing_$corner.txt w]
puts $handle "func $corner $kind through new cells [format %.3f $eco_slack] limit $limit, block [format %.4f $slack]"
close $handle
if {$eco_slack < $limit || $slack < $limit} {
    puts "func $corner $kind slack [format %.4f $slack], through the new cells [format %.3f $eco_slack], is below $limit"
    exit 1
}
