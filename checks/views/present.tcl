lassign $argv views corners model_modes sdc_modes
set name views_present

# Each view with a line that any sound copy of it holds near its start
set views_expected [list spfi_port.gds "" spfi_port.lef "MACRO spfi_port" spfi_port.v "module spfi_port" \
    spfi_port.pwr.v "module spfi_port" spfi_port.upf "create_power_domain PD_LINK" \
    spfi_port.scandef "SCANCHAINS" spfi_port_scan.rst "Scan chains of spfi_port"]
foreach corner $corners {
    lappend views_expected spfi_port_$corner.spef "*SPEF"
    foreach mode $model_modes {
        set model [expr {$mode eq "func" ? "spfi_port_$corner" : "spfi_port_${mode}_$corner"}]
        lappend views_expected $model.lib {cell ("spfi_port")} ${model}_early.lib {cell ("spfi_port")}
    }
}
foreach mode $sdc_modes {
    foreach corner $corners {
        lappend views_expected spfi_port_${mode}_$corner.sdc "create_clock -name core_clk"
    }
}

set missing {}
set total 0
foreach {file signature} $views_expected {
    set path $views/$file
    if {![file readable $path] || [file size $path] == 0} {
        lappend missing $file
        puts [format "%-28s missing" $file]
        continue
    }
    set handle [open $path rb]
    set head [read $handle 400000]
    close $handle
    # A GDS stream starts with its version record
    set sound [expr {$signature eq "" ? [string range $head 0 3] eq "\x00\x06\x00\x02" : [string first $signature $head] >= 0}]
    if {!$sound} {
        lappend missing $file
    }
    incr total [file size $path]
    puts [format "%-28s %12d bytes%s" $file [file size $path] [expr {$sound ? "" : ", not a sound view"}]]
}
if {[llength $missing]} {
    puts "FAIL $name missing or unsound: [join $missing {, }]"
    exit 1
}
puts "PASS $name [expr {[llength $views_expected] / 2}] views, [expr {$total / 1000000}] MB"
