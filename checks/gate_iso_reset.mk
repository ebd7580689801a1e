# FOUR-STATE SIMULATIONS: ISOLATION, X AFTER RESET, RECEIVE LATENCY
# Icarus on the netlist with the kit's cell and SRAM models; the database names the link cells and macros
NETLIST ?= build/flow/final/spfi_port.final.v
ODB ?= build/flow/final/spfi_port.final.odb
FOUR_STATE_OUT := build/checks
FOUR_STATE_RTL = $(wildcard rtl/*.v)
FOUR_STATE_OPENROAD := openroad -exit -no_init -threads 4

OWN_CHECKS += check_isolation check_x_after_reset check_rx_latency
.PHONY: check_isolation check_isolation_fails check_x_after_reset check_x_after_reset_fails \
        check_rx_latency check_rx_latency_fails

check_isolation:
	@checks/isolation/check_isolation.sh $(NETLIST) $(ODB) $(FOUR_STATE_OUT)/isolation

check_x_after_reset:
	@checks/x_reset/check_x_after_reset.sh $(NETLIST) $(FOUR_STATE_OUT)/x_after_reset "$(FOUR_STATE_RTL)"

check_rx_latency:
	@checks/rx_latency/check_rx_latency.sh $(NETLIST) $(ODB) $(FOUR_STATE_OUT)/rx_latency "$(FOUR_STATE_RTL)"

# BAD INPUTS
# Each target passes only when the check fails for the planted fault
define four_state_failure
	verdict=$$(tail -n 1 $(1)); \
	if [[ "$$verdict" == "FAIL $(2) "*"$(3)"* ]]; then echo "PASS $(2)_fails $(4)"; \
	else echo "FAIL $(2)_fails the check did not fail with '$(3)': $$verdict"; exit 1; fi
endef

ISOLATION_BAD := $(FOUR_STATE_OUT)/isolation_fails
check_isolation_fails:
	@mkdir -p $(ISOLATION_BAD)
	@ODB=$(ODB) NETLIST=$(NETLIST) BAD_NETLIST=$(ISOLATION_BAD)/spfi_port.bypass.v \
	    $(FOUR_STATE_OPENROAD) tests/cases/isolation_clamp_bypass.tcl > $(ISOLATION_BAD)/bypass.log 2>&1 \
	    || { echo "FAIL check_isolation_fails the bad netlist could not be made"; exit 1; }
	@checks/isolation/check_isolation.sh $(ISOLATION_BAD)/spfi_port.bypass.v $(ODB) $(ISOLATION_BAD) \
	    | tee $(ISOLATION_BAD)/check.log; \
	$(call four_state_failure,$(ISOLATION_BAD)/check.log,check_isolation,core bit unknown,$$(tail -n 1 $(ISOLATION_BAD)/bypass.log))

X_RESET_PORT := link_pwr_req
X_RESET_BAD := $(FOUR_STATE_OUT)/x_after_reset_fails
check_x_after_reset_fails:
	@mkdir -p $(X_RESET_BAD)
	@ODB=$(ODB) NETLIST=$(NETLIST) BAD_NETLIST=$(X_RESET_BAD)/spfi_port.noreset.v PORT=$(X_RESET_PORT) \
	    $(FOUR_STATE_OPENROAD) tests/cases/x_reset_no_reset.tcl > $(X_RESET_BAD)/noreset.log 2>&1 \
	    || { echo "FAIL check_x_after_reset_fails the bad netlist could not be made"; exit 1; }
	@checks/x_reset/check_x_after_reset.sh $(X_RESET_BAD)/spfi_port.noreset.v $(X_RESET_BAD) \
	    | tee $(X_RESET_BAD)/check.log; \
	$(call four_state_failure,$(X_RESET_BAD)/check.log,check_x_after_reset,$(X_RESET_PORT) unknown,$$(tail -n 1 $(X_RESET_BAD)/noreset.log))

# The netlist is renamed and wrapped by a port with one more register stage on the lane inputs
RX_LATENCY_BAD := $(FOUR_STATE_OUT)/rx_latency_fails
check_rx_latency_fails:
	@mkdir -p $(RX_LATENCY_BAD)
	@test -s $(NETLIST) && sed 's/^module spfi_port (/module spfi_port_netlist (/' $(NETLIST) > $(RX_LATENCY_BAD)/spfi_port.inner.v \
	    && test $$(grep -c '^module spfi_port_netlist (' $(RX_LATENCY_BAD)/spfi_port.inner.v) -eq 1 \
	    || { echo "FAIL check_rx_latency_fails the bad netlist could not be made"; exit 1; }
	@DUT_PATH=dut.u_port checks/rx_latency/check_rx_latency.sh \
	    "$(RX_LATENCY_BAD)/spfi_port.inner.v tests/cases/rx_latency_extra_stage.v" $(ODB) $(RX_LATENCY_BAD) \
	    | tee $(RX_LATENCY_BAD)/check.log; \
	$(call four_state_failure,$(RX_LATENCY_BAD)/check.log,check_rx_latency,6 cycles,an extra lane register stage gives 6 cycles)
