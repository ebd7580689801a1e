# FUNCTIONAL ECO 1 (RELEASE 1.2)
# The release 1.1 layout that 'make gds' builds is the start.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_BASE_DB := $(final_db)
ECO1_BASE_NETLIST := $(BUILD)/final/$(DESIGN).final.v
ECO1_BASE_SCANDEF := $(BUILD)/final/$(DESIGN).scandef
ECO1_PATCH_INPUTS :=
ECO1_PATCH_OPTIONS :=
ECO1_SETUP_MIN := 0.226
ECO1_HOLD_MIN := 0.054
ECO1_RELEASE := 1.2
$(eval $(call functional_eco,eco1,ECO1))

.PHONY: eco1
eco1: eco1_gds
