# GATE-LEVEL SCAN SHIFT AND MBIST
NETLIST ?= build/flow/final/spfi_port.final.v
SCAN_DESCRIPTION ?= build/flow/final/spfi_port.scandef
GATE_SIM_SECONDS ?= 900
GATE_SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog $(SRAM_DIR)/verilog

OWN_CHECKS += check_scan_shift check_mbist
.PHONY: check_scan_shift check_scan_shift_fails check_mbist check_mbist_fails

check_scan_shift:
	@tclsh checks/scan_shift/scan_shift.tcl $(NETLIST) $(SCAN_DESCRIPTION) build/checks/scan_shift \
	    $(GATE_SIM_SECONDS) $(GATE_SIM_MODELS)

check_mbist:
	@tclsh checks/mbist/mbist.tcl $(NETLIST) build/checks/mbist $(GATE_SIM_SECONDS) $(GATE_SIM_MODELS)

# BAD INPUTS
# Each target passes only when the check fails on its planted fault and names it
SCAN_SKIP_CHAIN := 3
SCAN_SKIP_OUT := build/checks/scan_shift_fails
check_scan_shift_fails:
	@mkdir -p $(SCAN_SKIP_OUT)
	@tclsh tests/cases/scan_chain_skip.tcl $(NETLIST) $(SCAN_SKIP_CHAIN) $(SCAN_SKIP_OUT)/spfi_port.skip.v \
	    || { echo "FAIL check_scan_shift_fails the bad netlist could not be made"; exit 1; }
	@tclsh checks/scan_shift/scan_shift.tcl $(SCAN_SKIP_OUT)/spfi_port.skip.v $(SCAN_DESCRIPTION) $(SCAN_SKIP_OUT) \
	    $(GATE_SIM_SECONDS) $(GATE_SIM_MODELS) | tee $(SCAN_SKIP_OUT)/check.log; \
	verdict=$$(tail -n 1 $(SCAN_SKIP_OUT)/check.log); \
	pattern='^FAIL check_scan_shift chain $(SCAN_SKIP_CHAIN) length ([0-9]+) expected, ([0-9]+) seen$$'; \
	if [[ "$$verdict" =~ $$pattern ]] && (( BASH_REMATCH[2] == BASH_REMATCH[1] - 1 )); then \
	    echo "PASS check_scan_shift_fails chain $(SCAN_SKIP_CHAIN) one flop short is caught"; \
	else echo "FAIL check_scan_shift_fails the check did not report chain $(SCAN_SKIP_CHAIN) one flop short"; exit 1; fi

MBIST_TIE_MACRO := u_rxbuf.u_ram_b1_hi
MBIST_TIE_BIT := 5
MBIST_TIE_OUT := build/checks/mbist_fails
check_mbist_fails:
	@mkdir -p $(MBIST_TIE_OUT)
	@tclsh tests/cases/mbist_tied_bit.tcl $(NETLIST) $(MBIST_TIE_MACRO) $(MBIST_TIE_BIT) $(MBIST_TIE_OUT)/spfi_port.tied.v \
	    || { echo "FAIL check_mbist_fails the bad netlist could not be made"; exit 1; }
	@tclsh checks/mbist/mbist.tcl $(MBIST_TIE_OUT)/spfi_port.tied.v $(MBIST_TIE_OUT) $(GATE_SIM_SECONDS) \
	    $(GATE_SIM_MODELS) | tee $(MBIST_TIE_OUT)/check.log; \
	verdict=$$(tail -n 1 $(MBIST_TIE_OUT)/check.log); \
	if [[ "$$verdict" == "FAIL check_mbist macros failing: $(MBIST_TIE_MACRO) ("* ]]; then \
	    echo "PASS check_mbist_fails $(MBIST_TIE_MACRO) with a tied data bit fails alone"; \
	else echo "FAIL check_mbist_fails the check did not report $(MBIST_TIE_MACRO) alone"; exit 1; fi
