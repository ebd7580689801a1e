read_db $::env(ODB)
set block [ord::get_db_block]
set dut $::env(DUT_PATH)

# RECEIVE DATA MACROS
# Netlist names are escaped identifiers; in the RTL the same name is a hierarchical path.
set refs {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match "u_rxbuf.*" $name] && [$inst findITerm "A_DIN\[31\]"] ne "NULL"} {
        if {$::env(NAMES) eq "rtl"} {
            lappend refs "$dut.$name"
        } else {
            lappend refs "$dut.\\$name "
        }
    }
}
if {[llength $refs] == 0} {
    puts "ERROR: no receive data macro in $::env(ODB)"
    exit 1
}

set file [open $::env(OUT_DIR)/rx_macros.vh w]
puts $file "localparam RX_MACROS = [llength $refs];"
puts $file ""
set write_terms {}
set data_terms {}
foreach ref $refs {
    lappend write_terms "$ref.A_MEN === 1'b1 && $ref.A_WEN === 1'b1"
    lappend data_terms "$ref.A_DIN"
}
puts $file "wire \[RX_MACROS-1:0\] rx_write = \{\n  [join [lreverse $write_terms] ",\n  "]\n\};"
puts $file ""
puts $file "wire \[32*RX_MACROS-1:0\] rx_data = \{\n  [join [lreverse $data_terms] ",\n  "]\n\};"
close $file
puts "[llength $refs] receive data macros"
