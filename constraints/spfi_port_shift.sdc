set core_period 40.0
set apb_period 40.0
set scan_budget 10.0
set here [file dirname [info script]]
source $here/spfi_port_clocks.sdc

# MODE
# Scan shift: test_mode opens the clamps and the clock gates and holds the synchronized resets off,
# scan_en selects the chains, and the tester keeps both reset pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

source $here/spfi_port_electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]
source $here/spfi_port_lanes.sdc
source $here/spfi_port_streams.sdc
source $here/spfi_port_test.sdc

source $here/spfi_port_crossings.sdc
