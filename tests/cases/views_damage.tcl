lassign $argv damage views out
# A copy of the views folder in which one view is damaged; the others are links to the originals
file delete -force $out
file mkdir $out
foreach path [glob -directory $views -types f *] {
    file link -symbolic $out/[file tail $path] [file normalize $path]
}

proc edit {file from to} {
    set original [file readlink $::out/$file]
    set handle [open $original]
    set text [read $handle]
    close $handle
    set start [string first $from $text]
    if {$start < 0} {
        error "no '$from' in $file"
    }
    file delete $::out/$file
    set handle [open $::out/$file w]
    puts -nonewline $handle [string replace $text $start [expr {$start + [string length $from] - 1}] $to]
    close $handle
}

switch $damage {
    liberty {
        # Both setup values of m_axis_tready, the one port of its group, grow by 0.1 ns
        set handle [open $views/spfi_port_slow.lib]
        set text [read $handle]
        close $handle
        set block [string range $text [string first {pin("m_axis_tready")} $text] end]
        set setup [string first "timing_type : setup_rising;" $block]
        set from [string range $block $setup [string first "\n      \}" $block $setup]]
        set to $from
        foreach {- value} [regexp -all -inline {values\("([\d.]+)"\)} $from] {
            set to [string map [list "\"$value\"" "\"[format %.5f [expr {$value + 0.1}]]\""] $to]
        }
        edit spfi_port_slow.lib $from $to
        puts "m_axis_tready setup [regexp -all -inline {[\d.]+(?=")} $from] ns made [regexp -all -inline {[\d.]+(?=")} $to] ns"
    }
    lef {
        # lane_rx_data[0] is moved from the west edge to the east edge at the same height
        set handle [open $views/spfi_port.lef]
        set text [read $handle]
        close $handle
        regexp {SIZE ([\d.]+) BY} $text -> width
        regexp {PIN lane_rx_data\[0\]\n.*?RECT\s+0 ([\d.]+) 0\.8 ([\d.]+) ;} $text -> y0 y1
        edit spfi_port.lef "RECT  0 $y0 0.8 $y1 ;" "RECT  [expr {$width - 0.8}] $y0 $width $y1 ;"
        puts "lane_rx_data\[0\] moved to x [expr {$width - 0.8}] um"
    }
    netlist {
        # One cell names a master that the kit lacks
        edit spfi_port.v " sg13g2_nand2_1 " " sg13g2_nand2_7 "
        puts "the first sg13g2_nand2_1 made sg13g2_nand2_7"
    }
    domain {
        # One cell of u_link is moved onto VDD_CORE in the supply netlist
        set handle [open $views/spfi_port.pwr.v]
        set text [read $handle]
        close $handle
        regexp -indices -line {^ sg13g2_\w+ (\\u_link\.\S+) } $text -> where
        set cell [string range $text {*}$where]
        set pin [string first ".VDD(VDD_LINK)" $text [lindex $where 1]]
        file delete $out/spfi_port.pwr.v
        set handle [open $out/spfi_port.pwr.v w]
        puts -nonewline $handle [string replace $text $pin [expr {$pin + 13}] ".VDD(VDD_CORE)"]
        close $handle
        puts "$cell moved onto VDD_CORE"
    }
    antenna_pin {
        # Every antenna line of lane_rx_data[0] is taken out of the abstract
        set handle [open $views/spfi_port.lef]
        set text [read $handle]
        close $handle
        if {![regexp {  PIN lane_rx_data\[0\]\n.*?    PORT\n} $text from]} {
            error "no pin lane_rx_data\[0\] in spfi_port.lef"
        }
        set to [regsub -all -line {^ *ANTENNA[^\n]*\n} $from ""]
        edit spfi_port.lef $from $to
        puts "[regexp -all {ANTENNA} $from] antenna lines of lane_rx_data\[0\] taken out"
    }
    antenna_value {
        # The Metal3 partial metal area of s_axis_tvalid grows by 0.01 um2
        set handle [open $views/spfi_port.lef]
        set text [read $handle]
        close $handle
        if {![regexp {  PIN s_axis_tvalid\n.*?ANTENNAPARTIALMETALAREA ([\d.]+) LAYER Metal3 ;} $text from value]} {
            error "no Metal3 partial metal area of s_axis_tvalid in spfi_port.lef"
        }
        set changed [format %.4f [expr {$value + 0.01}]]
        edit spfi_port.lef $from [string map [list "AREA $value LAYER Metal3" "AREA $changed LAYER Metal3"] $from]
        puts "s_axis_tvalid Metal3 partial metal area $value um2 made $changed um2"
    }
    diode {
        # The first antenna diode is left out of the supply netlist
        set handle [open $views/spfi_port.pwr.v]
        set text [read $handle]
        close $handle
        if {![regexp -indices -line {^ sg13g2_antennanp (\S+) \(} $text start name]} {
            error "no antenna diode in spfi_port.pwr.v"
        }
        set finish [string first ");\n" $text [lindex $start 1]]
        set diode [string range $text {*}$name]
        edit spfi_port.pwr.v [string range $text [lindex $start 0] [expr {$finish + 2}]] ""
        puts "$diode removed from spfi_port.pwr.v"
    }
    spef_corner {
        # The slow SPEF takes the fast corner's capacitance unit
        set handle [open $views/spfi_port_fast.spef]
        set head [read $handle 2000]
        close $handle
        regexp -line {^\*C_UNIT .*$} $head fast_unit
        set handle [open $views/spfi_port_slow.spef]
        set head [read $handle 2000]
        close $handle
        regexp -line {^\*C_UNIT .*$} $head slow_unit
        edit spfi_port_slow.spef $slow_unit $fast_unit
        puts "spfi_port_slow.spef given '$fast_unit' for '$slow_unit'"
    }
    derates {
        # The setup values of m_axis_tready go back to those of the model written without derates,
        # in the model and in its early model
        set texts {}
        foreach file {logs/model_func_slow.underated.lib spfi_port_slow.lib} {
            set handle [open $views/$file]
            set text [read $handle]
            close $handle
            set block [string range $text [string first {pin("m_axis_tready")} $text] end]
            set setup [string first "timing_type : setup_rising;" $block]
            lappend texts [string range $block $setup [string first "\n      \}" $block $setup]]
        }
        lassign $texts to from
        edit spfi_port_slow.lib $from $to
        edit spfi_port_slow_early.lib $from $to
        puts "m_axis_tready setup [regexp -all -inline {[\d.]+(?=")} $from] ns made [regexp -all -inline {[\d.]+(?=")} $to] ns"
    }
    supply {
        # lane_rx_valid[0], a lane input on VDD_LINK, is given VDD_CORE in the model
        set pin "pin(\"lane_rx_valid\[0\]\") \{\n      related_power_pin : "
        edit spfi_port_slow.lib ${pin}VDD_LINK ${pin}VDD_CORE
        puts "lane_rx_valid\[0\] related_power_pin made VDD_CORE"
    }
    default {
        error "no damage $damage"
    }
}
