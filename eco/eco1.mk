# FUNCTIONAL ECO 1 (RELEASE 1.2)
# The release 1.1 layout that 'make gds' builds is the start. The RTL and bench changes are patches
# applied to copies under build/eco1/source, the patched RTL is synthesized by flow/synth.tcl, and the
# cones that changed come into the released database as new cells (flow/eco_patch.py, flow/eco1.tcl).
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_FLOW := $(ECO1)/flow
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_THREADS := 8
ECO1_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Ports that the flow rewires after synthesis, so the patch leaves them alone
ECO1_INSERTED_PORTS := scan_out*
# A new cell's input whose net ends further away than this gets a buffer of its own, and the fanout
# limit is the SDC's
export ECO1_FAR_UM := 150
export ECO1_BUFFER := sg13g2_buf_4
export ECO1_MAX_FANOUT := 8
# Setup and hold that the extracted ECO layout must keep through the new cells, from the ECO's goals
ECO1_SETUP_MIN := 0.226
ECO1_HOLD_MIN := 0.054
ECO1_SIGNOFF_OUT := build/signoff/spfi_port_eco1

eco1_patched := $(ECO1_SOURCE)/patched.txt
eco1_synth_netlist := $(ECO1_FLOW)/synth/$(DESIGN).synth.v
eco1_db := $(ECO1_FLOW)/eco1/$(DESIGN).eco1.odb
eco1_spef := $(ECO1_FLOW)/extract/$(DESIGN).final.slow.spef
eco1_timing := $(ECO1_FLOW)/timing/timing.txt
eco1_final_db := $(ECO1_FLOW)/final/$(DESIGN).final.odb
eco1_gds := $(ECO1_FLOW)/final/$(DESIGN).gds

.PHONY: eco1_source eco1_synth eco1 eco1_gds eco1_signoff eco1_own_checks eco1_views eco1_check_views \
        eco1_layout_digest eco1_release eco1_ci eco1_picture

eco1_source: $(eco1_patched)
eco1_synth: $(eco1_synth_netlist)
eco1: $(eco1_gds)
eco1_gds: $(eco1_gds)

# PATCHED SOURCES
$(eco1_patched): $(wildcard rtl/*.v) $(wildcard tb/*) $(ECO1_PATCHES)
	@rm -rf $(ECO1_SOURCE); mkdir -p $(ECO1_SOURCE)
	@cp -r rtl tb $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done
	@cd $(ECO1_SOURCE) && sha256sum rtl/*.v tb/* > $(notdir $@)
	@echo "patched copies in $(ECO1_SOURCE)"

# SYNTHESIS
# The base's script and settings, on the patched RTL
$(eco1_synth_netlist): $(eco1_patched) flow/synth.tcl flow/abc.script
	@mkdir -p $(@D)
	@echo "== eco1 synth"
	@STAGE_DIR=$(abspath $(@D)) RTL_PATH=$(abspath $(ECO1_SOURCE)/rtl) /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime.txt \
	    yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@echo "   $$(cat $(@D)/runtime.txt)"

# ECO ON THE RELEASED DATABASE
# The patch, the new cells in the database, the touched nets laid in a scratch session from the DEF
# in which every other net is special, and their routes spliced back into the database
$(eco1_db): $(final_db) $(eco1_synth_netlist) flow/eco_patch.py flow/eco1.tcl flow/eco1_hold.py flow/eco1_route.tcl \
            flow/eco1_wires.py flow/eco1_splice.tcl flow/common.tcl
	@mkdir -p $(@D)/route
	@echo "== eco1 patch"
	@$(PYTHON_EXE) flow/eco_patch.py $(ECO1_LIBERTY) $(BUILD)/final/$(DESIGN).final.v $(eco1_synth_netlist) \
	    $(@D)/patch.tcl '$(ECO1_INSERTED_PORTS)' | tee $(@D)/patch.log
	@echo "== eco1 cells"
	@STAGE_DIR=$(abspath $(@D)) ECO_BASE_DB=$(abspath $(final_db)) ECO_PATCH=$(abspath $(@D)/patch.tcl) \
	    /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime_cells.txt \
	    $(call stage_openroad,$(ECO1_THREADS)) flow/eco1.tcl > $(@D)/eco1.log 2>&1 || { tail -n 30 $(@D)/eco1.log; exit 1; }
	@echo "   $$(cat $(@D)/runtime_cells.txt)"
	@echo "== eco1 route"
	@$(PYTHON_EXE) flow/eco1_hold.py $(@D)/$(DESIGN).patched.def $(@D)/touched.txt $(@D)/new_cells.txt $(TECH_LEF) \
	    $(@D)/route/$(DESIGN).scratch.def $(@D)/released.txt
	@STAGE_DIR=$(abspath $(@D)/route) ECO_SCRATCH_DEF=$(abspath $(@D)/route/$(DESIGN).scratch.def) \
	    /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime_route.txt \
	    $(call stage_openroad,$(ECO1_THREADS)) flow/eco1_route.tcl > $(@D)/route/route.log 2>&1 || { tail -n 30 $(@D)/route/route.log; exit 1; }
	@echo "   $$(cat $(@D)/runtime_route.txt)"
	@echo "== eco1 splice"
	@$(PYTHON_EXE) flow/eco1_wires.py $(@D)/route/$(DESIGN).routed.def $(@D)/touched.txt $(@D)/released.txt $(@D)/wires.tcl
	@STAGE_DIR=$(abspath $(@D)) ECO_PATCHED_DB=$(abspath $(@D)/$(DESIGN).patched.odb) ECO_WIRES=$(abspath $(@D)/wires.tcl) \
	    $(call stage_openroad,$(ECO1_THREADS)) flow/eco1_splice.tcl > $(@D)/splice.log 2>&1 || { tail -n 30 $(@D)/splice.log; exit 1; }
	@cat $(@D)/splice.txt

# FINISHING
# The kit's fill rules on the routing layers alone, since TopMetal1 keeps the release's fill
$(ECO1_FLOW)/final/fill.json: $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c "import json, sys; rules = json.load(open(sys.argv[1])); \
	    [rules['layers'].pop(layer) for layer in ('TopMetal1', 'TopMetal2')]; \
	    json.dump(rules, open(sys.argv[2], 'w'), indent=1)" $< $@

$(eco1_final_db): $(eco1_db) $(ECO1_FLOW)/final/fill.json flow/eco1_final.tcl
	@echo "== eco1 final"
	@STAGE_DIR=$(abspath $(@D)) ECO_FINAL_FROM=$(abspath $(eco1_db)) ECO_FILL_RULES=$(abspath $(ECO1_FLOW)/final/fill.json) \
	    ECO_BASE_SCANDEF=$(abspath $(BUILD)/final/$(DESIGN).scandef) /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime.txt \
	    $(call stage_openroad,$(ECO1_THREADS)) flow/eco1_final.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	@echo "   $$(cat $(@D)/runtime.txt)"

# EXTRACTION AND TIMING
# The sign-off's extraction of the finished layout in a session of its own, then functional timing at
# both corners, held to the ECO's goals through the new cells, before the GDS is written
$(eco1_spef): $(eco1_final_db) flow/extract.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@EXTRACT_STAGE=final BUILD_DIR=$(abspath $(ECO1_FLOW)) STAGE_DIR=$(abspath $(@D)) \
	    $(call stage_openroad,$(ECO1_THREADS)) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }

$(eco1_timing): $(eco1_spef) flow/eco1_timing.tcl $(sdc_files)
	@mkdir -p $(@D)
	@echo "== eco1 timing"
	@for corner in slow fast; do \
	    ECO_CORNER=$$corner ECO_DB=$(abspath $(eco1_final_db)) ECO_SPEF_DIR=$(abspath $(<D)) ECO_SETUP_MIN=$(ECO1_SETUP_MIN) \
	    ECO_HOLD_MIN=$(ECO1_HOLD_MIN) STAGE_DIR=$(abspath $(@D)) $(call stage_openroad,$(ECO1_THREADS)) flow/eco1_timing.tcl \
	    > $(@D)/timing_$$corner.log 2>&1 || { tail -n 5 $(@D)/timing_$$corner.log; exit 1; }; done
	@cat $(@D)/timing_slow.txt $(@D)/timing_fast.txt > $@
	@cat $@

$(eco1_gds): $(eco1_final_db) $(eco1_timing)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(ECO1_FLOW)/final/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --reference-dir $(abspath $(ECO1_FLOW)/final) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1_FLOW)/final/$(DESIGN).final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO1_FLOW)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_FLOW)/final/gds.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/final/gds.log; rm -f $@; exit 1; }
	@grep -i "error\|warning" $(ECO1_FLOW)/final/gds.log | head -n 20 || true

# Windows of the routed layout round the new cells, which are outlined
eco1_picture: $(eco1_gds) flow/eco1_picture.py
	$(PYTHON_EXE) flow/eco1_picture.py $(eco1_gds) $(PLATFORM_DIR)/sg13g2.lyp $(ECO1_FLOW)/eco1/eco1.txt $(ECO1_FLOW)/final/eco1.png

eco1_layout_digest: $(eco1_gds)
	@cd $(ECO1_FLOW)/final && sha256sum $(DESIGN).final.def $(DESIGN).final.odb
	@$(PYTHON_EXE) flow/gds_digest.py $(eco1_gds)

# SIGN-OFF OF THE ECO
# The command with the ECO's configuration, then the project's own checks on the ECO's files. The
# own checks write to build/checks, so they run after the base's and not beside them. The scan
# description is the release's, since the ECO adds no flop, and SCAN_DESCRIPTION is left alone: the scan
# stage's settings include it, and a new value would rebuild the release from its scan stage on.
ECO1_CHECK_FILES = NETLIST=$(ECO1_FLOW)/final/$(DESIGN).final.v \
    ODB=$(ECO1_FLOW)/final/$(DESIGN).final.odb GDS=$(eco1_gds) FOUR_STATE_RTL="$(wildcard $(ECO1_SOURCE)/rtl/*.v)" \
    VIEWS_FROM=$(ECO1_FLOW)/final VIEWS_DIR=$(ECO1_FLOW)/views VIEWS_SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json
ECO1_RELEASE ?=

eco1_signoff: $(eco1_gds)
	signoff run signoff/$(DESIGN)_eco1.toml $(ECO1_RELEASE) --out $(ECO1_SIGNOFF_OUT) -j $(NUM_CORES) | tee $(ECO1)/signoff.log
	@tail -n 1 $(ECO1)/signoff.log | grep -q '^SIGNOFF PASS'

eco1_own_checks: $(eco1_gds)
	$(MAKE) --no-print-directory own_checks $(ECO1_CHECK_FILES)

eco1_views: $(eco1_gds)
	$(MAKE) --no-print-directory views $(ECO1_CHECK_FILES)

eco1_check_views: $(eco1_gds)
	$(MAKE) --no-print-directory check_views $(ECO1_CHECK_FILES)

# The whole chain of release 1.2, each step run even when an earlier one failed. The sign-off and the
# views run side by side, and the own checks follow, since the views' timing read-back compares with
# the sign-off's report. The sign-off is called directly: two makes side by side would both rewrite
# the stages' settings files and race on them.
eco1_release:
	@failed=""; \
	$(MAKE) --no-print-directory eco1_gds || failed="$$failed eco1_gds"; \
	$(MAKE) --no-print-directory eco1_layout_digest || failed="$$failed eco1_layout_digest"; \
	{ signoff run signoff/$(DESIGN)_eco1.toml --release --out $(ECO1_SIGNOFF_OUT) -j $(NUM_CORES) > $(ECO1)/release_signoff.log 2>&1; \
	  tail -n 1 $(ECO1)/release_signoff.log | grep -q '^SIGNOFF PASS'; echo $$? > $(ECO1)/release_signoff.status; } & \
	{ $(MAKE) --no-print-directory eco1_views > $(ECO1)/release_views.log 2>&1; echo $$? > $(ECO1)/release_views.status; } & \
	wait; \
	tail -n 3 $(ECO1)/release_signoff.log; tail -n 1 $(ECO1)/release_views.log; \
	test "$$(cat $(ECO1)/release_signoff.status)" = 0 || failed="$$failed eco1_signoff"; \
	test "$$(cat $(ECO1)/release_views.status)" = 0 || failed="$$failed eco1_views"; \
	$(MAKE) --no-print-directory eco1_own_checks || failed="$$failed eco1_own_checks"; \
	$(MAKE) --no-print-directory eco1_check_views || failed="$$failed eco1_check_views"; \
	if [ -n "$$failed" ]; then echo "RELEASE 1.2 FAILED:$$failed"; exit 1; fi; \
	echo "RELEASE 1.2 PASSED"

# CONTINUOUS INTEGRATION
eco1_ci: $(eco1_patched)
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out $(CI_OUT)/eco1 -j $(NUM_CORES)
