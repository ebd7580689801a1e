# SRAM MACRO POWER
# One macro of each type, written and read on every cycle, at the kit's typical corner
MACRO_POWER_OUT := build/macro_power
MACRO_POWER_ACTIVITY ?= 0.5

.PHONY: macro_power
macro_power:
	@mkdir -p $(MACRO_POWER_OUT); set -o pipefail; \
	MACRO_POWER_DIR=$(MACRO_POWER_OUT) MACRO_POWER_ACTIVITY=$(MACRO_POWER_ACTIVITY) \
	    sta -no_init -no_splash -exit flow/macro_power.tcl 2>&1 | tee $(MACRO_POWER_OUT)/macro_power.log
	@for name in $(MACRO_NAMES); do \
	    grep -q "^MACRO_POWER $$name " $(MACRO_POWER_OUT)/macro_power.log || { echo "no figure for $$name"; exit 1; }; \
	done
