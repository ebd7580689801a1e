set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $views/spfi_port.v
link_design spfi_port
read_sdc $views/spfi_port_${mode}_$corner.sdc
read_spef $views/spfi_port_$corner.spef

# The sign-off's analysis settings, which are the timer's and not the SDC's
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# A driver whose net reaches no load has no wire in the SPEF: the unused inputs, the dummy loads of the
# clock tree and the macros' port A outputs. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
        set pin [sta::get_port_pin_error port [get_ports $driver]]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set connected 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        $pins next
        incr connected
    }
    $pins finish
    if {$connected > 1} {
        puts "unannotated $driver"
        incr unannotated
    }
}

set handle [open $::env(VIEW_RESULT) w]
puts $handle "unannotated $unannotated"
foreach {check side} {setup max hold min} {
    puts $handle "$check [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 4 \
        > [file rootname $::env(VIEW_RESULT)]_$check.rpt
}
close $handle
