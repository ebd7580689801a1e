# FUNCTIONAL ECO 2 (RELEASE 1.3)
# Release 1.2's layout, which 'make eco1' builds, is the start. The patches of eco/eco2 apply after
# those of eco/eco1. The base flow's own 'eco2' target is its second repair round and has nothing to
# do with this ECO, whose targets all start with eco2_.
# KEPT WIRES
# New RTL wires that the patched RTL reads in place of a register's output. The patched RTL is
# synthesized again with these wires kept, so that the patch can hang the register's loads of that
# reading on them in place of copying every register cone that the change reaches.
ECO2_KEPT := spfi_rx_classify.v:ready_to_run
ECO2_SUBSTITUTE := u_link.u_rx_classify.rx_ready_seen=u_link.u_rx_classify.ready_to_run
ECO2_KEPT_NETLIST := build/eco2/flow/kept/$(DESIGN).synth.v

$(ECO2_KEPT_NETLIST): build/eco2/source/patched.txt flow/synth.tcl flow/abc.script
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp build/eco2/source/rtl/*.v $(@D)/rtl/
	@for kept in $(ECO2_KEPT); do \
	    file=$${kept%%:*}; wire=$${kept##*:}; \
	    sed -i -E "s/^(\s*)wire((\s+\[[^]]*\])?\s+$$wire\s)/\1(* keep *) wire\2/" $(@D)/rtl/$$file; \
	    test "$$(grep -cE "\(\* keep \*\) wire(\s+\[[^]]*\])?\s+$$wire\s" $(@D)/rtl/$$file)" = 1 \
	        || { echo "no single wire $$wire in $$file"; exit 1; }; \
	done
	@echo "== eco2 synth with the kept wires"
	@STAGE_DIR=$(abspath $(@D)) RTL_PATH=$(abspath $(@D)/rtl) /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime.txt \
	    yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@echo "   $$(cat $(@D)/runtime.txt)"

ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_BASE_DB := $(ECO1_FINAL_DB)
ECO2_BASE_NETLIST := $(ECO1_FLOW)/final/$(DESIGN).final.v
ECO2_BASE_SCANDEF := $(ECO1_FLOW)/final/$(DESIGN).scandef
ECO2_PATCH_INPUTS := $(ECO2_KEPT_NETLIST)
ECO2_PATCH_OPTIONS := --kept $(ECO2_KEPT_NETLIST) $(foreach pair,$(ECO2_SUBSTITUTE),--substitute $(pair))
ECO2_COVERED_PENALTY_UM := 50
ECO2_SETUP_MIN := 0.226
ECO2_HOLD_MIN := 0.054
ECO2_RELEASE := 1.3
ECO2_MORE_CHECKS := eco2_apb_reset eco2_apb_reset_fails
$(eval $(call functional_eco,eco2,ECO2))

# APB RESET CHECK
# The bridge alone in Icarus (tb/spfi_apb_reset_tb.sv from the bench patch), with APB resets swept
# across the crossing of a write. The _fails target runs the same bench on release 1.2's RTL and
# passes only when the check fails there.
ECO2_APB_RESET_OUT := build/eco2/apb_reset
ECO2_APB_RESET_RTL := spfi_apb.v spfi_sync.v spfi_rst_sync.v spfi_clkgate.v
ECO2_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
.PHONY: eco2_apb_reset eco2_apb_reset_fails

define eco2_apb_reset_run
	@rm -rf $(2) && mkdir -p $(2)
	@iverilog -g2012 -DFUNCTIONAL -s spfi_apb_reset_tb -o $(2)/spfi_apb_reset_tb.vvp $(ECO2_SOURCE)/tb/spfi_apb_reset_tb.sv \
	    $(addprefix $(1)/rtl/,$(ECO2_APB_RESET_RTL)) $(ECO2_CELL_MODELS)/sg13g2_stdcell.v $(ECO2_CELL_MODELS)/sg13g2_udp.v \
	    > $(2)/compile.log 2>&1 || { tail -n 5 $(2)/compile.log; echo "FAIL $(3) the bench did not compile"; exit 1; }
	@vvp -n $(2)/spfi_apb_reset_tb.vvp > $(2)/run.log 2>&1; echo $$? > $(2)/status
endef

eco2_apb_reset: $(ECO2_PATCHED)
	$(call eco2_apb_reset_run,$(ECO2_SOURCE),$(ECO2_APB_RESET_OUT),eco2_apb_reset)
	@grep "^write of" $(ECO2_APB_RESET_OUT)/run.log
	@if [ "$$(cat $(ECO2_APB_RESET_OUT)/status)" = 0 ] && [ "$$(tail -n 1 $(ECO2_APB_RESET_OUT)/run.log)" = "APB RESET CHECK PASS" ]; \
	then echo "PASS eco2_apb_reset"; else tail -n 3 $(ECO2_APB_RESET_OUT)/run.log; echo "FAIL eco2_apb_reset"; exit 1; fi

eco2_apb_reset_fails: $(ECO2_PATCHED) $(ECO1_PATCHED)
	$(call eco2_apb_reset_run,$(ECO1_SOURCE),$(ECO2_APB_RESET_OUT)_fails,eco2_apb_reset_fails)
	@grep "^write of" $(ECO2_APB_RESET_OUT)_fails/run.log
	@if [ "$$(cat $(ECO2_APB_RESET_OUT)_fails/status)" != 0 ] && grep -q "APB RESET CHECK FAIL" $(ECO2_APB_RESET_OUT)_fails/run.log; \
	then echo "PASS eco2_apb_reset_fails release 1.2's bridge fails the check"; \
	else echo "FAIL eco2_apb_reset_fails the check did not fail on release 1.2's bridge"; exit 1; fi
