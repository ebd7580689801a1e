DESIGN := spfi_port
SHELL := /bin/bash
NUM_CORES ?= 4
RTL_DIR ?= rtl
BUILD ?= build/flow

include flow/flow.mk

# The project's own sign-off checks, one fragment per area; each adds its targets to OWN_CHECKS
.DEFAULT_GOAL := synth
OWN_CHECKS :=
include $(wildcard checks/*.mk)

export NUM_CORES
export RTL_PATH := $(abspath $(RTL_DIR))
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp

synth_netlist := $(BUILD)/synth/$(DESIGN).synth.v
floorplan_db := $(BUILD)/floorplan/$(DESIGN).floorplan.odb
scan_db := $(BUILD)/scan/$(DESIGN).scan.odb
pdn_db := $(BUILD)/pdn/$(DESIGN).pdn.odb
place_db := $(BUILD)/place/$(DESIGN).place.odb
cts_db := $(BUILD)/cts/$(DESIGN).cts.odb
grt_db := $(BUILD)/grt/$(DESIGN).grt.odb
route_db := $(BUILD)/route/$(DESIGN).route.odb
eco_db := $(BUILD)/eco/$(DESIGN).eco.odb
eco2_db := $(BUILD)/eco2/$(DESIGN).eco2.odb
final_db := $(BUILD)/final/$(DESIGN).final.odb
final_gds := $(BUILD)/final/$(DESIGN).gds
sdc_files := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place cts grt route eco eco2 final gds check_floorplan clean_flow FORCE

synth: $(synth_netlist)
floorplan: $(floorplan_db)
scan: $(scan_db)
pdn: $(pdn_db)
place: $(place_db)
cts: $(cts_db)
grt: $(grt_db)
route: $(route_db)
eco: $(eco_db)
eco2: $(eco2_db)
final: $(final_db)
gds: $(final_gds)

# STAGE SETTINGS
# A stage's settings file is rewritten only when their values change, so a stage reruns for its own
# settings and the kit's, and not for another stage's.
# The new values go to a file of the shell's own, so that makes started side by side do not race.
define settings_rule
$(BUILD)/$(1)/settings.txt: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; \
	printf '%s\n' $$(foreach v,$$(sort $$(filter $(2)_% $(3),$$(.VARIABLES))),'$$(v)=$$($$(v))') > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

KIT_SETTINGS := PLATFORM_DIR SRAM_DIR TECH_LEF CELL_LEF MACRO_NAMES SLOW_LIBS
$(eval $(call settings_rule,synth,SYNTH,$(KIT_SETTINGS) RTL_PATH))
$(eval $(call settings_rule,floorplan,FLOORPLAN,$(KIT_SETTINGS) SCAN_EXCLUDE))
$(eval $(call settings_rule,scan,SCAN,$(KIT_SETTINGS) FLOORPLAN_CLAMP_INSTANCE))
$(eval $(call settings_rule,pdn,PDN,$(KIT_SETTINGS) FLOORPLAN_LINK_INSTANCE))
$(eval $(call settings_rule,place,PLACE,$(KIT_SETTINGS) ROUTE_MIN_LAYER ROUTE_MAX_LAYER FLOORPLAN_LINK_INSTANCE FLOORPLAN_CLAMP_INSTANCE SCAN_CHAINS_CORE SCAN_CHAINS_LINK SCAN_CHAIN_APB FUNC_SDC REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN))
$(eval $(call settings_rule,grt,GRT,$(KIT_SETTINGS) FAST_LIBS ROUTE_MIN_LAYER ROUTE_MAX_LAYER PLACE_DONT_USE PLACE_MAX_DISPLACEMENT CTS_CLOCK_LAYERS CTS_HOLD_MARGIN FUNC_SDC REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN))
$(eval $(call settings_rule,route,ROUTE,$(KIT_SETTINGS) FAST_LIBS FUNC_SDC ROUTE_MIN_LAYER ROUTE_MAX_LAYER CTS_CLOCK_LAYERS))
$(eval $(call settings_rule,eco,ECO,$(KIT_SETTINGS) FAST_LIBS FUNC_SDC ROUTE_MIN_LAYER ROUTE_MAX_LAYER CTS_CLOCK_LAYERS PLACE_DONT_USE ROUTE_SEED REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN))
$(eval $(call settings_rule,eco2,ECO,$(KIT_SETTINGS) FAST_LIBS FUNC_SDC ROUTE_MIN_LAYER ROUTE_MAX_LAYER CTS_CLOCK_LAYERS PLACE_DONT_USE ROUTE_SEED REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN))
$(eval $(call settings_rule,final,FINAL,$(KIT_SETTINGS) FAST_LIBS FINAL_FROM))
$(eval $(call settings_rule,cts,CTS,$(KIT_SETTINGS) FAST_LIBS ROUTE_MIN_LAYER ROUTE_MAX_LAYER PLACE_DONT_USE PLACE_MAX_DISPLACEMENT FLOORPLAN_MACRO_FLAG FLOORPLAN_CHANNEL FUNC_SDC REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN))

# Each stage logs to its folder and keeps its wall time in runtime.txt
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@STAGE_DIR=$(abspath $(BUILD)/$(1)) /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$(1)/runtime.txt \
	    $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@echo "   $$(cat $(BUILD)/$(1)/runtime.txt)"
endef

# Each stage's thread count is its <STAGE>_THREADS setting in flow/flow.mk, set there alone: the session
# starts with it and flow/common.tcl sets it again from STAGE_THREADS. Sessions that are no stage of
# the flow (checks, pictures, queries) run at NUM_CORES.
stage_openroad = env STAGE_THREADS=$(1) openroad -exit -no_init -threads $(1)
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# STAGES
$(synth_netlist): $(wildcard $(RTL_DIR)/*.v) flow/synth.tcl flow/abc.script $(BUILD)/synth/settings.txt
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(floorplan_db): $(synth_netlist) flow/floorplan.tcl flow/common.tcl $(BUILD)/floorplan/settings.txt
	$(call run_stage,floorplan,$(call stage_openroad,$(FLOORPLAN_THREADS)) flow/floorplan.tcl)

$(scan_db): $(floorplan_db) flow/scan.tcl flow/common.tcl $(BUILD)/scan/settings.txt
	$(call run_stage,scan,$(call stage_openroad,$(SCAN_THREADS)) flow/scan.tcl)

$(pdn_db): $(scan_db) flow/pdn.tcl flow/common.tcl $(BUILD)/pdn/settings.txt
	$(call run_stage,pdn,$(call stage_openroad,$(PDN_THREADS)) flow/pdn.tcl)

$(place_db): $(pdn_db) flow/place.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/place/settings.txt
	$(call run_stage,place,$(call stage_openroad,$(PLACE_THREADS)) flow/place.tcl)

$(cts_db): $(place_db) flow/cts.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/cts/settings.txt
	$(call run_stage,cts,$(call stage_openroad,$(CTS_THREADS)) flow/cts.tcl)

$(grt_db): $(cts_db) flow/grt.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/grt/settings.txt
	$(call run_stage,grt,$(call stage_openroad,$(GRT_THREADS)) flow/grt.tcl)

$(route_db): $(grt_db) flow/drt.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/route/settings.txt
	$(call run_stage,route,$(call stage_openroad,$(ROUTE_THREADS)) flow/drt.tcl)

# The kit's fill rules without TopMetal2, which belongs to the chip
$(BUILD)/final/fill.json: $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['TopMetal2']; \
	    json.dump(rules, open(sys.argv[2], 'w'), indent=1)" $< $@

$(eco_db): $(route_db) flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/eco/settings.txt
	@mkdir -p $(BUILD)/eco
	EXTRACT_STAGE=route STAGE_DIR=$(abspath $(BUILD)/eco) $(call stage_openroad,$(ECO_THREADS)) flow/extract.tcl > $(BUILD)/eco/extract.log 2>&1 \
	    || { tail -n 20 $(BUILD)/eco/extract.log; exit 1; }
	$(call run_stage,eco,$(call stage_openroad,$(ECO_THREADS)) flow/eco.tcl)

# A second round on the first one's routed database, for what the first round's routing left
$(eco2_db): $(eco_db) flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/common.tcl flow/rc.tcl $(sdc_files) $(BUILD)/eco2/settings.txt
	@mkdir -p $(BUILD)/eco2
	EXTRACT_STAGE=eco STAGE_DIR=$(abspath $(BUILD)/eco2) $(call stage_openroad,$(ECO_THREADS)) flow/extract.tcl > $(BUILD)/eco2/extract.log 2>&1 \
	    || { tail -n 20 $(BUILD)/eco2/extract.log; exit 1; }
	$(call run_stage,eco2,env ECO_FROM=eco $(call stage_openroad,$(ECO_THREADS)) flow/eco.tcl)

$(final_db): $(BUILD)/$(FINAL_FROM)/$(DESIGN).$(FINAL_FROM).odb $(BUILD)/final/fill.json flow/final.tcl flow/common.tcl $(BUILD)/final/settings.txt
	$(call run_stage,final,$(call stage_openroad,$(FINAL_THREADS)) flow/final.tcl)

# The layout is streamed from the DEF with the kit's cell and macro GDS merged in. KLayout finds the
# LEFs through a technology file written beside the DEF, since its paths count from the DEF's folder.
$(final_gds): $(final_db)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/final/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --reference-dir $(abspath $(BUILD)/final) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final/$(DESIGN).final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/final/gds.log; rm -f $@; exit 1; }
	@grep -i "error\|warning" $(BUILD)/final/gds.log | head -n 20 || true

check_floorplan: $(place_db) flow/check_floorplan.tcl
	@STAGE_DIR=$(abspath $(BUILD)/place) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB-0227\]' | tee $(BUILD)/place/check_floorplan.txt; \
	    test $${PIPESTATUS[0]} -eq 0

clean_flow:
	rm -rf $(BUILD)

# MODELS
# Run outside CI; each model finishes within five minutes on 4 threads
.PHONY: model model_faults
model:
	@command -v rumur >/dev/null || apt-get install -y -q rumur
	$(MAKE) -C model

model_faults:
	@command -v rumur >/dev/null || apt-get install -y -q rumur
	$(MAKE) -C model faults

# LAYOUT PICTURE
PYTHON_EXE ?= python3
.PHONY: picture
picture: $(BUILD)/place/place.png

$(BUILD)/place/place.png: $(place_db) flow/picture_boxes.tcl flow/picture.py
	PICTURE_DB=$(abspath $(place_db)) PICTURE_BOXES=$(abspath $(BUILD)/place/boxes.txt) \
	    $(OPENROAD) flow/picture_boxes.tcl > $(BUILD)/place/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/place/boxes.txt $@

# The supply taps that the grid stage places, as the drop analysis's feed points. The file is
# committed, so that the sign-off configuration reads without a build.
SOURCES_TOML := signoff/$(DESIGN).sources.toml
.PHONY: power_sources
power_sources: $(pdn_db)
	@{ echo "# Written by 'make power_sources' from the taps of the grid stage (build/flow/pdn/pdn.txt)."; \
	   echo "[power]"; \
	   for net in VDD_CORE VDD_LINK VSS; do \
	       awk -v net=$$net 'BEGIN { printf "sources.%s = [", net; n = 0 } \
	           $$1 == "tap" && $$2 == net { printf "%s[\"%s\", %s, %s]", (n++ ? ", " : ""), $$3, $$4, $$5 } \
	           END { print "]"; if (n == 0) exit 1 }' $(BUILD)/pdn/pdn.txt || exit 1; \
	   done; } > $(SOURCES_TOML).new
	@mv $(SOURCES_TOML).new $(SOURCES_TOML)
	@cat $(SOURCES_TOML)

# Checksums of the final layout, to compare a rebuild with a release. The GDS is digested with the
# dates in its headers left out, since KLayout stamps them with the time of writing.
.PHONY: layout_digest
layout_digest: $(final_gds)
	@cd $(BUILD)/final && sha256sum $(DESIGN).final.def $(DESIGN).final.odb
	@$(PYTHON_EXE) flow/gds_digest.py $(final_gds)

# Power at the peak workload by group, unit and register, from the sign-off's own power run
POWER_FROM ?= $(SIGNOFF_OUT)
.PHONY: power_report
power_report:
	python3 flow/power_report.py $(POWER_FROM)/power/instances.tsv $(POWER_FROM)/activity/activity.tcl \
	    $(BUILD)/final/$(DESIGN).final.v

# The routed layout from its GDS
.PHONY: picture_final
picture_final: $(BUILD)/final/final.png

$(BUILD)/final/final.png: $(final_gds) flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $(final_gds) $(PLATFORM_DIR)/sg13g2.lyp $@

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts them
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_OUT := build/ci
.PHONY: ci ci_function ci_flow ci_early
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in ci_function ci_flow ci_early eco2_ci eco2_apb_reset; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci_function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/function -j $(NUM_CORES)

ci_flow: check_floorplan

ci_early: $(place_db)
	signoff run signoff/$(DESIGN).toml --early $(place_db) --out $(CI_OUT)/early -j $(NUM_CORES)

# OpenROAD script of one's own with the flow's settings, for queries on a stage's database
.PHONY: openroad_script
openroad_script:
	@mkdir -p $(BUILD)/scratch
	@STAGE_DIR=$(abspath $(BUILD)/scratch) $(OPENROAD) $(SCRIPT)

# SIGN-OFF
# The layout from committed files, then the command and every one of the project's own checks. Each
# step runs even when an earlier one failed; the target fails unless the command says SIGNOFF PASS and
# every own check passes.
SIGNOFF_OUT := build/signoff/$(DESIGN)
.PHONY: signoff signoff_command own_checks
signoff: $(final_gds)
	@failed=""; \
	$(MAKE) --no-print-directory signoff_command || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED"

signoff_command: $(final_gds)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) | tee $(BUILD)/signoff.log
	@tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS'

own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi

# FUNCTIONAL ECOS
include eco/eco.mk
include eco/eco1.mk
include eco/eco2.mk
