# FUNCTIONAL ECO STEPS
# One functional ECO on a released layout, for the tag in $(1) (eco1, eco2) and its settings in
# variables that start with the tag in capitals ($(2)). The RTL and bench changes are patches applied
# to copies under build/TAG/source, the patched RTL is synthesized by flow/synth.tcl, and the cones
# that changed come into the released database as new cells (flow/eco_patch.py, flow/eco_cells.tcl).
# The settings are:
#   $(2)_PATCHES       the patches, in the order they apply to rtl/ and tb/
#   $(2)_BASE_DB       the released database, and $(2)_BASE_NETLIST and $(2)_BASE_SCANDEF beside it
#   $(2)_PATCH_INPUTS  more inputs of the patch step, and $(2)_PATCH_OPTIONS its options
#   $(2)_COVERED_PENALTY_UM  if set, the distance that a fill cell under a wire on Metal1 or Metal2
#                      counts as further away when a new cell looks for its place
#   $(2)_MORE_CHECKS   the ECO's own checks, which its release chain runs after the project's
#   $(2)_SETUP_MIN     setup and hold that the extracted layout must keep, from the ECO's goals,
#   $(2)_HOLD_MIN      and $(2)_RELEASE the release that the ECO makes
define functional_eco
$(2) := build/$(1)
$(2)_SOURCE := build/$(1)/source
$(2)_FLOW := build/$(1)/flow
$(2)_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(1)
$(2)_PATCHED := build/$(1)/source/patched.txt
$(2)_SYNTH_NETLIST := build/$(1)/flow/synth/$(DESIGN).synth.v
$(2)_DB := build/$(1)/flow/$(1)/$(DESIGN).$(1).odb
$(2)_SPEF := build/$(1)/flow/extract/$(DESIGN).final.slow.spef
$(2)_TIMING := build/$(1)/flow/timing/timing.txt
$(2)_FINAL_DB := build/$(1)/flow/final/$(DESIGN).final.odb
$(2)_GDS := build/$(1)/flow/final/$(DESIGN).gds

.PHONY: $(1)_source $(1)_synth $(1)_gds $(1)_signoff $(1)_own_checks $(1)_views $(1)_check_views \
        $(1)_layout_digest $(1)_release $(1)_ci $(1)_picture

$(1)_source: $$($(2)_PATCHED)
$(1)_synth: $$($(2)_SYNTH_NETLIST)
$(1)_gds: $$($(2)_GDS)

# PATCHED SOURCES
$$($(2)_PATCHED): $(wildcard rtl/*.v) $(wildcard tb/*) $$($(2)_PATCHES)
	@rm -rf $$($(2)_SOURCE); mkdir -p $$($(2)_SOURCE)
	@cp -r rtl tb $$($(2)_SOURCE)/
	@for patch in $$($(2)_PATCHES); do patch -s -p1 -d $$($(2)_SOURCE) < $$$$patch || exit 1; done
	@cd $$($(2)_SOURCE) && sha256sum rtl/*.v tb/* > $$(notdir $$@)
	@echo "patched copies in $$($(2)_SOURCE)"

# SYNTHESIS
# The base's script and settings, on the patched RTL
$$($(2)_SYNTH_NETLIST): $$($(2)_PATCHED) flow/synth.tcl flow/abc.script
	@mkdir -p $$(@D)
	@echo "== $(1) synth"
	@STAGE_DIR=$$(abspath $$(@D)) RTL_PATH=$$(abspath $$($(2)_SOURCE)/rtl) /usr/bin/time -f '%e s, %M kB' -o $$(@D)/runtime.txt \
	    yosys -c flow/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@echo "   $$$$(cat $$(@D)/runtime.txt)"

# ECO ON THE RELEASED DATABASE
# The patch, the new cells in the database, the touched nets laid in a scratch session from the DEF
# in which every other net is special, and their routes spliced back into the database
build/$(1)/flow/$(1)/patch.tcl: $$($(2)_BASE_DB) $$($(2)_SYNTH_NETLIST) $$($(2)_PATCH_INPUTS) flow/eco_patch.py
	@mkdir -p $$(@D)
	@echo "== $(1) patch"
	@$$(PYTHON_EXE) flow/eco_patch.py $$(FUNCTIONAL_ECO_LIBERTY) $$($(2)_BASE_NETLIST) $$($(2)_SYNTH_NETLIST) $$@.new \
	    --tag $(1) $$(foreach port,$$(FUNCTIONAL_ECO_INSERTED_PORTS),--skip-port '$$(port)') $$($(2)_PATCH_OPTIONS) \
	    > $$(@D)/patch.log 2>&1 || { tail -n 20 $$(@D)/patch.log; exit 1; }
	@mv $$@.new $$@
	@cat $$(@D)/patch.log

$$($(2)_DB): $$($(2)_BASE_DB) build/$(1)/flow/$(1)/patch.tcl flow/eco_cells.tcl flow/eco_hold.py flow/eco_covered.py \
            flow/eco_route.tcl flow/eco_wires.py flow/eco_splice.tcl flow/common.tcl
	@mkdir -p $$(@D)/route
	@echo "== $(1) cells"
	@$$(if $$($(2)_COVERED_PENALTY_UM),$$(PYTHON_EXE) flow/eco_covered.py $$($(2)_BASE_DB:.odb=.def) $$(TECH_LEF) $$(CELL_LEF) $$(@D)/covered.txt,true)
	@STAGE_DIR=$$(abspath $$(@D)) ECO_BASE_DB=$$(abspath $$($(2)_BASE_DB)) ECO_PATCH=$$(abspath $$(@D)/patch.tcl) \
	    $$(if $$($(2)_COVERED_PENALTY_UM),ECO_COVERED_FILL=$$(abspath $$(@D)/covered.txt) ECO_COVERED_PENALTY_UM=$$($(2)_COVERED_PENALTY_UM)) \
	    ECO_TAG=$(1) ECO_FAR_UM=$$(FUNCTIONAL_ECO_FAR_UM) ECO_BUFFER=$$(FUNCTIONAL_ECO_BUFFER) ECO_MAX_FANOUT=$$(FUNCTIONAL_ECO_MAX_FANOUT) \
	    /usr/bin/time -f '%e s, %M kB' -o $$(@D)/runtime_cells.txt \
	    $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/eco_cells.tcl > $$(@D)/cells.log 2>&1 || { tail -n 30 $$(@D)/cells.log; exit 1; }
	@echo "   $$$$(cat $$(@D)/runtime_cells.txt)"
	@echo "== $(1) route"
	@$$(PYTHON_EXE) flow/eco_hold.py $$(@D)/$$(DESIGN).patched.def $$(@D)/touched.txt $$(@D)/new_cells.txt $$(TECH_LEF) \
	    $$(@D)/route/$$(DESIGN).scratch.def $$(@D)/released.txt
	@STAGE_DIR=$$(abspath $$(@D)/route) ECO_SCRATCH_DEF=$$(abspath $$(@D)/route/$$(DESIGN).scratch.def) \
	    /usr/bin/time -f '%e s, %M kB' -o $$(@D)/runtime_route.txt \
	    $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/eco_route.tcl > $$(@D)/route/route.log 2>&1 || { tail -n 30 $$(@D)/route/route.log; exit 1; }
	@echo "   $$$$(cat $$(@D)/runtime_route.txt)"
	@echo "== $(1) splice"
	@$$(PYTHON_EXE) flow/eco_wires.py $$(@D)/route/$$(DESIGN).routed.def $$(@D)/touched.txt $$(@D)/released.txt $$(@D)/wires.tcl
	@STAGE_DIR=$$(abspath $$(@D)) ECO_PATCHED_DB=$$(abspath $$(@D)/$$(DESIGN).patched.odb) ECO_WIRES=$$(abspath $$(@D)/wires.tcl) \
	    ECO_TAG=$(1) $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/eco_splice.tcl > $$(@D)/splice.log 2>&1 || { tail -n 30 $$(@D)/splice.log; exit 1; }
	@cat $$(@D)/splice.txt

# FINISHING
# The kit's fill rules on the routing layers alone, since TopMetal1 keeps the release's fill
build/$(1)/flow/final/fill.json: $$(PLATFORM_DIR)/fill.json
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) -c "import json, sys; rules = json.load(open(sys.argv[1])); \
	    [rules['layers'].pop(layer) for layer in ('TopMetal1', 'TopMetal2')]; \
	    json.dump(rules, open(sys.argv[2], 'w'), indent=1)" $$< $$@

$$($(2)_FINAL_DB): $$($(2)_DB) build/$(1)/flow/final/fill.json flow/eco_final.tcl
	@echo "== $(1) final"
	@STAGE_DIR=$$(abspath $$(@D)) ECO_FINAL_FROM=$$(abspath $$($(2)_DB)) ECO_FILL_RULES=$$(abspath build/$(1)/flow/final/fill.json) \
	    ECO_BASE_SCANDEF=$$(abspath $$($(2)_BASE_SCANDEF)) /usr/bin/time -f '%e s, %M kB' -o $$(@D)/runtime.txt \
	    $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/eco_final.tcl > $$(@D)/final.log 2>&1 || { tail -n 30 $$(@D)/final.log; exit 1; }
	@echo "   $$$$(cat $$(@D)/runtime.txt)"

# EXTRACTION AND TIMING
# The sign-off's extraction of the finished layout in a session of its own, then functional timing at
# both corners, held to the ECO's goals through the new cells, before the GDS is written
$$($(2)_SPEF): $$($(2)_FINAL_DB) flow/extract.tcl flow/parasitics.tcl
	@mkdir -p $$(@D)
	@EXTRACT_STAGE=final BUILD_DIR=$$(abspath $$($(2)_FLOW)) STAGE_DIR=$$(abspath $$(@D)) \
	    $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -n 20 $$(@D)/extract.log; exit 1; }

$$($(2)_TIMING): $$($(2)_SPEF) flow/eco_timing.tcl $$(sdc_files)
	@mkdir -p $$(@D)
	@echo "== $(1) timing"
	@for corner in slow fast; do \
	    ECO_CORNER=$$$$corner ECO_DB=$$(abspath $$($(2)_FINAL_DB)) ECO_SPEF_DIR=$$(abspath $$(<D)) ECO_SETUP_MIN=$$($(2)_SETUP_MIN) \
	    ECO_HOLD_MIN=$$($(2)_HOLD_MIN) ECO_TAG=$(1) STAGE_DIR=$$(abspath $$(@D)) \
	    $$(call stage_openroad,$$(FUNCTIONAL_ECO_THREADS)) flow/eco_timing.tcl \
	    > $$(@D)/timing_$$$$corner.log 2>&1 || { tail -n 5 $$(@D)/timing_$$$$corner.log; exit 1; }; done
	@cat $$(@D)/timing_slow.txt $$(@D)/timing_fast.txt > $$@
	@cat $$@

$$($(2)_GDS): $$($(2)_FINAL_DB) $$($(2)_TIMING)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/sg13g2.lyt \
	    --output build/$(1)/flow/final/klayout.lyt --lef-files $$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEFS) \
	    --reference-dir $$(abspath build/$(1)/flow/final) --map-files $$(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$$(DESIGN) -rd in_def=build/$(1)/flow/final/$$(DESIGN).final.def \
	    -rd in_files="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$$@ -rd tech_file=build/$(1)/flow/final/klayout.lyt -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map \
	    -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/flow/final/gds.log 2>&1 || { tail -n 20 build/$(1)/flow/final/gds.log; rm -f $$@; exit 1; }
	@grep -i "error\|warning" build/$(1)/flow/final/gds.log | head -n 20 || true

# Windows of the routed layout round the new cells, which are outlined
$(1)_picture: $$($(2)_GDS) flow/eco_picture.py
	$$(PYTHON_EXE) flow/eco_picture.py $$($(2)_GDS) $$(PLATFORM_DIR)/sg13g2.lyp build/$(1)/flow/$(1)/$(1).txt build/$(1)/flow/final/$(1).png

$(1)_layout_digest: $$($(2)_GDS)
	@cd build/$(1)/flow/final && sha256sum $$(DESIGN).final.def $$(DESIGN).final.odb
	@$$(PYTHON_EXE) flow/gds_digest.py $$($(2)_GDS)

# SIGN-OFF OF THE ECO
# The command with the ECO's configuration, then the project's own checks on the ECO's files. The
# own checks write to build/checks, so they run after the base's and not beside them. The scan
# description is the release's, since no ECO adds a flop, and SCAN_DESCRIPTION is left alone: the scan
# stage's settings include it, and a new value would rebuild the release from its scan stage on.
$(2)_CHECK_FILES = NETLIST=build/$(1)/flow/final/$$(DESIGN).final.v \
    ODB=$$($(2)_FINAL_DB) GDS=$$($(2)_GDS) FOUR_STATE_RTL="$$(wildcard $$($(2)_SOURCE)/rtl/*.v)" \
    VIEWS_FROM=build/$(1)/flow/final VIEWS_DIR=build/$(1)/flow/views VIEWS_SIGNOFF_REPORT=$$($(2)_SIGNOFF_OUT)/report.json \
    $$($(2)_MORE_CHECK_FILES)
$(2)_SIGNOFF_OPTIONS ?=

$(1)_signoff: $$($(2)_GDS)
	signoff run signoff/$$(DESIGN)_$(1).toml $$($(2)_SIGNOFF_OPTIONS) --out $$($(2)_SIGNOFF_OUT) -j $$(NUM_CORES) | tee build/$(1)/signoff.log
	@tail -n 1 build/$(1)/signoff.log | grep -q '^SIGNOFF PASS'

$(1)_own_checks: $$($(2)_GDS)
	$$(MAKE) --no-print-directory own_checks $$($(2)_CHECK_FILES)

$(1)_views: $$($(2)_GDS)
	$$(MAKE) --no-print-directory views $$($(2)_CHECK_FILES)

$(1)_check_views: $$($(2)_GDS)
	$$(MAKE) --no-print-directory check_views $$($(2)_CHECK_FILES)

# The whole chain of the release, each step run even when an earlier one failed. The sign-off and the
# views run side by side, and the own checks follow, since the views' timing read-back compares with
# the sign-off's report. The sign-off is called directly: two makes side by side would both rewrite
# the stages' settings files and race on them.
$(1)_release:
	@failed=""; \
	$$(MAKE) --no-print-directory $(1)_gds || failed="$$$$failed $(1)_gds"; \
	$$(MAKE) --no-print-directory $(1)_layout_digest || failed="$$$$failed $(1)_layout_digest"; \
	{ signoff run signoff/$$(DESIGN)_$(1).toml --release --out $$($(2)_SIGNOFF_OUT) -j $$(NUM_CORES) > build/$(1)/release_signoff.log 2>&1; \
	  tail -n 1 build/$(1)/release_signoff.log | grep -q '^SIGNOFF PASS'; echo $$$$? > build/$(1)/release_signoff.status; } & \
	{ $$(MAKE) --no-print-directory $(1)_views > build/$(1)/release_views.log 2>&1; echo $$$$? > build/$(1)/release_views.status; } & \
	wait; \
	tail -n 3 build/$(1)/release_signoff.log; tail -n 1 build/$(1)/release_views.log; \
	test "$$$$(cat build/$(1)/release_signoff.status)" = 0 || failed="$$$$failed $(1)_signoff"; \
	test "$$$$(cat build/$(1)/release_views.status)" = 0 || failed="$$$$failed $(1)_views"; \
	$$(MAKE) --no-print-directory $(1)_own_checks || failed="$$$$failed $(1)_own_checks"; \
	$$(MAKE) --no-print-directory $(1)_check_views || failed="$$$$failed $(1)_check_views"; \
	for check in $$($(2)_MORE_CHECKS); do $$(MAKE) --no-print-directory $$$$check || failed="$$$$failed $$$$check"; done; \
	if [ -n "$$$$failed" ]; then echo "RELEASE $$($(2)_RELEASE) FAILED:$$$$failed"; exit 1; fi; \
	echo "RELEASE $$($(2)_RELEASE) PASSED"

# CONTINUOUS INTEGRATION
$(1)_ci: $$($(2)_PATCHED)
	signoff run signoff/$$(DESIGN)_$(1).toml --only lock,design,bench --out $$(CI_OUT)/$(1) -j $$(NUM_CORES)
endef

# Settings of every functional ECO
FUNCTIONAL_ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FUNCTIONAL_ECO_THREADS := 8
# Ports that the flow rewires after synthesis, so the patch leaves them alone
FUNCTIONAL_ECO_INSERTED_PORTS := scan_out*
# A new cell's input whose net ends further away than this gets a buffer of its own, and the fanout
# limit is the SDC's
FUNCTIONAL_ECO_FAR_UM := 150
FUNCTIONAL_ECO_BUFFER := sg13g2_buf_4
FUNCTIONAL_ECO_MAX_FANOUT := 8
