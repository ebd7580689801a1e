# PLANTED MEMORY FAULTS: MBIST AND THE BYTE PARITY CHECKS
# Icarus on the netlist, with the kit's SRAM models copied at run time and one macro given a fault
NETLIST ?= build/flow/final/spfi_port.final.v
FAULT_SIM_SECONDS ?= 900
FAULT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FAULT_SRAM_MODELS = $(SRAM_DIR)/verilog
FAULT_OUT := build/checks

OWN_CHECKS += check_mbist_faults check_parity_faults
.PHONY: check_mbist_faults check_mbist_faults_fails check_parity_faults check_parity_faults_fails

check_mbist_faults:
	@tclsh checks/faults/mbist_faults.tcl $(NETLIST) $(FAULT_OUT)/mbist_faults $(FAULT_SIM_SECONDS) \
	    $(FAULT_CELL_MODELS) $(FAULT_SRAM_MODELS) detected

# NETLIST=rtl runs the RTL instead
check_parity_faults:
	@checks/faults/check_parity_faults.sh $(NETLIST) $(FAULT_OUT)/parity_faults detected

# BAD INPUTS
# A bit flipped on port A's read data: the memory test reads on port B only, so it passes over it
check_mbist_faults_fails:
	@mkdir -p $(FAULT_OUT)/mbist_faults_fails
	@tclsh checks/faults/mbist_faults.tcl $(NETLIST) $(FAULT_OUT)/mbist_faults_fails $(FAULT_SIM_SECONDS) \
	    $(FAULT_CELL_MODELS) $(FAULT_SRAM_MODELS) escape | tee $(FAULT_OUT)/mbist_faults_fails/check.log; \
	verdict=$$(tail -n 1 $(FAULT_OUT)/mbist_faults_fails/check.log); \
	if [[ "$$verdict" == "FAIL check_mbist_faults port_a_read_escape: u_txbuf.u_ram_b0_hi alone should fail, MBIST reports failing: none" ]]; then \
	    echo "PASS check_mbist_faults_fails a flipped bit on port A's read data of u_txbuf.u_ram_b0_hi goes unseen, and the check fails"; \
	else echo "FAIL check_mbist_faults_fails the check did not fail on the unseen address fault: $$verdict"; exit 1; fi

check_parity_faults_fails:
	@mkdir -p $(FAULT_OUT)/parity_faults_fails
	@checks/faults/check_parity_faults.sh $(NETLIST) $(FAULT_OUT)/parity_faults_fails unread \
	    | tee $(FAULT_OUT)/parity_faults_fails/check.log; \
	verdict=$$(tail -n 1 $(FAULT_OUT)/parity_faults_fails/check.log); \
	if [[ "$$verdict" == "FAIL check_parity_faults unread_port "*"ERR 0x000 where 0x400 was expected" ]]; then \
	    echo "PASS check_parity_faults_fails a parity bit flipped on the unread port A goes unseen, and the check fails"; \
	else echo "FAIL check_parity_faults_fails the check did not fail on the unread fault: $$verdict"; exit 1; fi
