set out $::env(MACRO_POWER_DIR)
set activity $::env(MACRO_POWER_ACTIVITY)
file mkdir $out

# LIBERTY
foreach name $::env(MACRO_NAMES) {
    read_liberty $::env(SRAM_DIR)/lib/${name}_typ_1p20V_25C.lib
}

# TOP WITH ONE MACRO OF EACH TYPE
# Input pins of the same name share one port, and a narrower macro takes the low bits of a bus
set scalars {A_MEN A_WEN A_REN A_DLY A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN
             B_MEN B_WEN B_REN B_DLY B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN}
set addresses {A_ADDR A_BIST_ADDR B_ADDR B_BIST_ADDR}
set data {A_DIN A_BM A_BIST_DIN A_BIST_BM B_DIN B_BM B_BIST_DIN B_BIST_BM}

set lines [list "input clk;"]
foreach port $scalars {
    lappend lines "input $port;"
}
foreach port $addresses {
    lappend lines "input \[7:0\] $port;"
}
foreach port $data {
    lappend lines "input \[31:0\] $port;"
}

set instances {}
foreach name $::env(MACRO_NAMES) {
    if {![regexp {_256x(16|32)_} $name -> width]} {
        error "$name is not a 256-word macro of 16 or 32 bits"
    }
    set pins {}
    foreach pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
        lappend pins ".$pin\(clk\)"
    }
    foreach pin [concat $scalars $addresses] {
        lappend pins ".$pin\($pin\)"
    }
    foreach pin $data {
        lappend pins ".$pin\($pin\[[expr {$width - 1}]:0\]\)"
    }
    lappend pins ".A_DOUT()" ".B_DOUT()"
    lappend lines "$name u_$width ([join $pins {, }]);"
    lappend instances u_$width
}

set verilog $out/macro_power_top.v
set file [open $verilog w]
puts $file "module macro_power_top ([join [concat clk $scalars $addresses $data] {, }]);"
puts $file [join $lines \n]
puts $file "endmodule"
close $file

read_verilog $verilog
link_design macro_power_top

# ACTIVITY
# Port A writes and port B reads on every edge of the 133 MHz clock. The BIST clocks follow it as
# in the design, with their enables low.
create_clock -name clk -period 7.5 [get_ports clk]
set_power_activity -input -activity 0 -duty 0
set_power_activity -input_ports {A_MEN A_WEN A_DLY A_BM* B_MEN B_REN B_DLY B_BM*} -activity 0 -duty 1
set_power_activity -input_ports {A_ADDR* A_DIN* B_ADDR*} -activity $activity -duty 0.5

# REPORT
# OpenSTA gives a memory output no activity, so the read data's switching power is not counted
report_power -instances [get_cells $instances] -digits 4
foreach instance $instances {
    set cell [get_cells $instance]
    set power [sta::instance_power $cell [sta::cmd_scene]]
    puts [format "MACRO_POWER %s %.3f" [get_property $cell ref_name] [expr {[lindex $power 3] * 1e3}]]
}
