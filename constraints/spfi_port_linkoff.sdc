set core_period 7.5
set apb_period 20.0
set scan_budget 3.0
set here [file dirname [info script]]
source $here/spfi_port_clocks.sdc

# MODE
# Functional use keeps the test logic idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Link off: the clamp enable (iso_n, low for clamps on) holds every clamp of u_iso at 0, which cuts the
# link-to-core paths, and the link clock gate is shut, which stops the link registers
set_case_analysis 0 [get_pins u_iso.*/B]
set_case_analysis 0 [get_pins u_link_clkgate.u_cell/GATE]

source $here/spfi_port_electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]
source $here/spfi_port_lanes.sdc
source $here/spfi_port_streams.sdc
source $here/spfi_port_test.sdc

source $here/spfi_port_crossings.sdc
