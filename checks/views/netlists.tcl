lassign $argv views out
set name views_netlists
set started [clock seconds]
set here [file dirname [file normalize [info script]]]
file mkdir $out

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set errors {}
foreach {kind file} {logic spfi_port.v supply spfi_port.pwr.v} {
    set netlist $views/$file
    if {![file readable $netlist] || [file size $netlist] == 0} {
        fail "missing view $netlist"
    }
    set log $out/link_$kind.log
    set failed [catch {exec env VIEW_NETLIST=$netlist VIEW_NETLIST_KIND=$kind \
        openroad -exit -no_init -threads $::env(NUM_CORES) [file join $here netlist_link.tcl] > $log 2>@1}]
    set text [read_file $log]
    if {![regexp -line {^LINKED cells (\d+) masters (\d+) without_liberty (\d+) open_supply_pins (\d+) supply_ports \{(.*)\}$} \
            $text -> cells masters missing open ports]} {
        lappend errors "$file does not link: [lindex [regexp -all -inline -line {^\[ERROR.*$|^Error.*$} $text] 0]"
        continue
    }
    # An instance pin that the cell lacks is only warned of
    set unknown [regexp -all -line {STA-0201} $text]
    puts [format "%-17s %6d cells of %2d masters, %d without Liberty, %d unknown pins, %d open supply pins, supply ports %s" \
        $file $cells $masters $missing $unknown $open [expr {$ports eq "" ? "none" : $ports}]]
    if {$failed || $missing || $unknown || $open} {
        lappend errors "$file: $missing cells without Liberty, $unknown unknown pins, $open open supply pins"
    }
    if {$kind eq "supply" && $ports ne "VDD_CORE VDD_LINK VSS" || $kind eq "logic" && $ports ne ""} {
        lappend errors "$file has supply ports {$ports}"
    }
}

# SIMULATION MODELS
# The logic netlist elaborates with the kit's cell models and the macros' models
set models [list $::env(CELL_MODELS)/sg13g2_stdcell.v $::env(CELL_MODELS)/sg13g2_udp.v]
foreach model {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    lappend models $::env(SRAM_DIR)/verilog/$model.v
}
set log $out/elaborate.log
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s spfi_port -o $out/spfi_port.vvp $views/spfi_port.v {*}$models > $log 2>@1}]} {
    set text [read_file $log]
    set unresolved [regexp -all -line {Unknown module type} $text]
    lappend errors "spfi_port.v does not elaborate with the cell models: $unresolved unknown module types, see $log"
} else {
    puts "spfi_port.v        elaborates with the kit's cell models and the macro models"
}

if {[llength $errors]} {
    fail [join $errors "; "]
}
puts "PASS $name both netlists link with no unresolved cell, [expr {[clock seconds] - $started}] s"
