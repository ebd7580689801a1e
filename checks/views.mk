# HAND-OFF VIEWS
# Written from the final layout (VIEWS_FROM) into VIEWS_DIR: GDS, abstract LEF, a timing model and its
# early model per corner for each mode, SPEF per corner, SDC per mode and corner, the netlist with and
# without supply pins, the UPF and the scan description with its summary
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODEL_MODES := func linkoff shift
VIEWS_SDC_MODES := func linkoff shift
VIEWS_OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

export VIEWS_FROM
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export VIEWS_UPF := $(CURDIR)/constraints/$(DESIGN).upf
export VIEWS_SOURCES := $(CURDIR)/signoff/$(DESIGN).sources.toml
export VIEWS_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The other final files come with the database
views_inputs := $(addprefix $(VIEWS_FROM)/$(DESIGN),.gds .final.odb)
views_sources := $(wildcard flow/views*.tcl) flow/parasitics.tcl flow/common.tcl $(wildcard constraints/*.sdc) $(VIEWS_UPF) $(VIEWS_SOURCES)
views_manifest := $(VIEWS_DIR)/manifest.txt

# A session logs to the views folder and leaves its last lines on the screen when it fails
define views_session
	@echo "== $(1)"
	@mkdir -p $(VIEWS_DIR)/logs; $(2) STAGE_DIR=$(abspath $(VIEWS_DIR)) $(VIEWS_OPENROAD) $(3) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

# The folder is written anew when the layout or a script changes. Each part can be rerun alone into an
# existing folder.
VIEWS_PARTS := views_extract views_models views_sdc views_layout views_scan
.PHONY: views $(VIEWS_PARTS)
views: $(views_manifest)

$(views_manifest): $(views_inputs) $(views_sources)
	@rm -rf $(VIEWS_DIR); mkdir -p $(VIEWS_DIR)/logs
	@started=$$(date +%s); \
	for part in $(VIEWS_PARTS); do $(MAKE) --no-print-directory $$part || exit 1; done; \
	echo "$$(( $$(date +%s) - started )) s" > $(VIEWS_DIR)/logs/runtime.txt
	@cp $(VIEWS_FROM)/$(DESIGN).gds $(VIEWS_FROM)/$(DESIGN).scandef $(VIEWS_DIR)/
	@cd $(VIEWS_DIR) && ls -l $(DESIGN)* | awk '{ printf "%12d  %s\n", $$5, $$NF }' > $(notdir $@).new \
	    && mv $(notdir $@).new $(notdir $@) && cat $(notdir $@)
	@echo "views written in $$(cat $(VIEWS_DIR)/logs/runtime.txt)"

views_extract:
	$(call views_session,extract,,flow/views_extract.tcl)

views_models:
	$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    $(call views_session,model_$(mode)_$(corner),VIEW_MODE=$(mode) VIEW_CORNER=$(corner),flow/views.tcl)$(newline)))

views_sdc:
	$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	    $(call views_session,sdc_$(mode)_$(corner),VIEW_MODE=$(mode) VIEW_CORNER=$(corner),flow/views_sdc.tcl)$(newline)))

views_layout:
	$(call views_session,layout,,flow/views_layout.tcl)

views_scan:
	$(call views_session,scan,,flow/views_scan.tcl)

# Antenna figures of the abstract's signal pins, written into the LEF that views_layout leaves
VIEWS_PARTS += views_antenna
.PHONY: views_antenna
views_antenna:
	$(call views_session,antenna,,flow/views_antenna.tcl)

define newline


endef

# DERATE PROBE
# Not a check: shows whether write_timing_model applies the session's derates, which decides how the
# models get them (flow/views.tcl)
.PHONY: views_derate_probe
views_derate_probe:
	@mkdir -p build/checks/derate_probe
	@VIEWS=$(VIEWS_DIR) STAGE_DIR=$(abspath build/checks/derate_probe) $(VIEWS_OPENROAD) checks/views/derate_probe.tcl \
	    > build/checks/derate_probe/session.log 2>&1 || { tail -n 20 build/checks/derate_probe/session.log; exit 1; }
	@grep '^derates' build/checks/derate_probe/session.log | tee build/checks/derate_probe/probe.log
	@cd build/checks/derate_probe && for late in 1.0 1.5; do \
	    if cmp -s model_1.05.lib model_$$late.lib; then echo "model_1.05.lib and model_$$late.lib are identical"; \
	    else echo "model_1.05.lib and model_$$late.lib differ"; fi; done | tee -a probe.log

# READ-BACK CHECKS
# Each reads the views in VIEWS (the hand-off folder by default) and ends on its own PASS or FAIL line
VIEWS ?= $(VIEWS_DIR)
VIEWS_CHECK_OUT ?= build/checks/views
VIEWS_MODELS ?= $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode):$(corner)))
# The models carry the SDC's derates, so each group's slack through a model must lie within 20 ps of
# the block timed with them. The setup and hold values are scalars, and the output tables are read
# between load points and take the load's own delay without derates, which left at most 4.1 ps on r14.
VIEWS_SLACK_TOLERANCE := 0.02

.PHONY: check_views_liberty
check_views_liberty:
	@mkdir -p $(VIEWS_CHECK_OUT)/liberty
	@tclsh checks/views/liberty.tcl $(VIEWS) $(VIEWS_CHECK_OUT)/liberty "$(VIEWS_MODELS)" $(VIEWS_SLACK_TOLERANCE) \
	    | tee $(VIEWS_CHECK_OUT)/liberty/liberty.log; test $${PIPESTATUS[0]} -eq 0

# The plan's pin windows and corridor, the north edge's two pin layers, and the layer of the taps
VIEWS_PLAN ?= $(BUILD)/floorplan/floorplan.txt
.PHONY: check_views_lef
check_views_lef:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@set -o pipefail; VIEWS=$(VIEWS) VIEWS_PLAN=$(VIEWS_PLAN) VIEWS_NORTH_PIN_LAYERS="$(FLOORPLAN_PIN_LAYER_V) Metal4" \
	    VIEWS_SUPPLY_LAYER=TopMetal1 $(VIEWS_OPENROAD) checks/views/lef.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^OpenROAD ' -e '^Features included' -e 'license' | tee $(VIEWS_CHECK_OUT)/lef.log

# The supply netlist is held to the final DEF's instances, and the logic netlist to every SPEF's
VIEWS_LAYOUT_DEF ?= $(VIEWS_FROM)/$(DESIGN).final.def
.PHONY: check_views_netlists
check_views_netlists:
	@mkdir -p $(VIEWS_CHECK_OUT)/netlists
	@set -o pipefail; CELL_MODELS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
	    CELL_CDL=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
	    tclsh checks/views/netlists.tcl $(VIEWS) $(VIEWS_CHECK_OUT)/netlists "$(VIEWS_CORNERS)" $(VIEWS_LAYOUT_DEF) \
	    | tee $(VIEWS_CHECK_OUT)/netlists.log

.PHONY: check_views_upf
check_views_upf:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@set -o pipefail; VIEWS=$(VIEWS) $(VIEWS_OPENROAD) checks/views/upf.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING ORD-2011' -e '^OpenROAD ' -e '^Features included' -e 'license' | tee $(VIEWS_CHECK_OUT)/upf.log

.PHONY: check_views_present
check_views_present:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@set -o pipefail; tclsh checks/views/present.tcl $(VIEWS) "$(VIEWS_CORNERS)" "$(VIEWS_MODEL_MODES)" "$(VIEWS_SDC_MODES)" \
	    | tee $(VIEWS_CHECK_OUT)/present.log

# Flat timing with the views in each mode and corner must give the sign-off's worst setup and hold
# slack within 10 ps. The figures come from the report of 'make signoff'.
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VIEWS_TIMING_TOLERANCE := 0.01
VIEWS_TIMING_RUNS ?= $(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode):$(corner)))
.PHONY: check_views_timing
check_views_timing:
	@mkdir -p $(VIEWS_CHECK_OUT)/timing
	@set -o pipefail; tclsh checks/views/timing.tcl $(VIEWS) $(VIEWS_CHECK_OUT)/timing "$(VIEWS_TIMING_RUNS)" \
	    $(VIEWS_SIGNOFF_REPORT) $(VIEWS_TIMING_TOLERANCE) | tee $(VIEWS_CHECK_OUT)/timing.log

VIEWS_READ_BACKS := present liberty lef netlists upf timing
OWN_CHECKS += check_views
.PHONY: check_views check_views_fails
# The hand-off folder is brought up to date first; another folder is read as it stands
check_views: $(if $(filter $(VIEWS_DIR),$(VIEWS)),$(views_manifest))
	@failed=""; for part in $(VIEWS_READ_BACKS); do \
	    echo "== $$part"; $(MAKE) --no-print-directory check_views_$$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "FAIL check_views:$$failed"; exit 1; fi; \
	echo "PASS check_views $(words $(VIEWS_READ_BACKS)) read-backs of $(VIEWS)"

# DAMAGED VIEWS
# Each read-back runs on a copy of the views with one view damaged, and must fail for that damage
VIEWS_FAILS_OUT := build/checks/views_fails
define views_failure
	@echo "== $(2) on a damaged copy ($(1))"; \
	tclsh tests/cases/views_damage.tcl $(1) $(VIEWS) $(VIEWS_FAILS_OUT)/$(1) || { echo "FAIL views_fails the $(1) damage could not be made"; exit 1; }; \
	$(MAKE) --no-print-directory check_views_$(2) VIEWS=$(VIEWS_FAILS_OUT)/$(1) VIEWS_CHECK_OUT=$(VIEWS_FAILS_OUT)/$(1)/checks \
	    VIEWS_MODELS=func:slow > $(VIEWS_FAILS_OUT)/$(1).log 2>&1; \
	verdict=$$(grep -E '^(PASS|FAIL) views_' $(VIEWS_FAILS_OUT)/$(1).log | tail -n 1); echo "$$verdict"; \
	if [[ "$$verdict" == "FAIL views_$(2) "*"$(3)"* ]]; then echo "PASS views_$(2)_fails the $(1) damage is caught"; \
	else echo "FAIL views_$(2)_fails the check did not fail with '$(3)'"; exit 1; fi
endef

check_views_fails: $(if $(filter $(VIEWS_DIR),$(VIEWS)),$(views_manifest))
	$(call views_failure,liberty,liberty,m_axis_tready in setup)
	$(call views_failure,lef,lef,lane_rx_data[0] on the east edge)
	$(call views_failure,netlist,netlists,spfi_port.v does not link)
	$(call views_failure,domain,upf,not on VDD_LINK)
	$(call views_failure,antenna_pin,lef,lane_rx_data[0] carries no antenna figures)
	$(call views_failure,antenna_value,lef,s_axis_tvalid ANTENNAPARTIALMETALAREA on Metal3 is)
	$(call views_failure,diode,netlists,spfi_port.pwr.v lacks 1 of the layout's instances with devices)
	$(call views_failure,spef_corner,timing,func slow setup)
	$(call views_failure,derates,liberty,m_axis_tready in setup)
	$(call views_failure,supply,liberty,lane_rx_valid[0] related_power_pin VDD_CORE against VDD_LINK)
	@echo "PASS check_views_fails each read-back fails on its damaged view"
