# LAYOUT CHECKS
# Each check reads the final files unless ODB= or GDS= names others, keeps its log and run time in
# build/checks/NAME/, and ends on a PASS or FAIL line
ODB ?= build/flow/final/spfi_port.final.odb
GDS ?= build/flow/final/spfi_port.gds
LAYOUT_OUT := build/checks
LAYOUT_SUFFIX ?=
LAYOUT_OPENROAD := openroad -exit -no_init -threads 4
LAYOUT_CHECKS := check_clock_tree check_link_clocking check_topmetal2 check_utilization check_link_diodes

OWN_CHECKS += check_clock_tree check_link_clocking check_topmetal2 check_utilization check_link_diodes

.PHONY: $(LAYOUT_CHECKS) $(addsuffix _fails,$(LAYOUT_CHECKS))

# A step's log keeps everything, while the screen skips OpenROAD's banner and INFO lines. A step that
# stops without a PASS or FAIL line of its own gets a FAIL line here.
define layout_step
	@mkdir -p $(dir $(2)); set -o pipefail; \
	/usr/bin/time -f '%e s' -o $(2).time $(3) 2>&1 | tee $(2) \
	    | { grep -v -e '^\[INFO' -e '^OpenROAD ' -e '^Features included' -e 'license' || true; }; status=$$?; \
	last=$$(tail -n 1 $(2)); \
	if [ $$status -ne 0 ] && [[ $$last != FAIL* ]]; then echo "FAIL $(1) stopped: $$last"; fi; \
	if [ $$status -eq 0 ] && [[ $$last != PASS* ]] && [ -z "$(4)" ]; then echo "FAIL $(1) printed no result"; status=1; fi; \
	exit $$status
endef

# The check named first must fail on the input, with its last line matching the pattern
define expect_failure
	@rm -f $(LAYOUT_OUT)/$(patsubst check_%,%,$(1))_fails/$(3); \
	if $(MAKE) --no-print-directory $(1) $(2) LAYOUT_SUFFIX=_fails 2>&1; then \
	    echo "FAIL $(patsubst check_%,%,$(1))_fails: the check passed on the bad input"; exit 1; fi; \
	last=$$(tail -n 1 $(LAYOUT_OUT)/$(patsubst check_%,%,$(1))_fails/$(3)); \
	if [[ $$last != FAIL*"$(4)"* ]]; then \
	    echo "FAIL $(patsubst check_%,%,$(1))_fails: the check stopped for another reason: $$last"; exit 1; fi; \
	echo "PASS $(patsubst check_%,%,$(1))_fails: the check failed on $(2)"
endef

# CLOCK TREE
# Parasitics are extracted once from a routed database and read by all six sessions
clock_dir = $(LAYOUT_OUT)/clock_tree$(LAYOUT_SUFFIX)
clock_spef = $(clock_dir)/$(notdir $(ODB:.odb=.spef))
CLOCK_MODES := func linkoff shift
CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C

check_clock_tree:
	@mkdir -p $(clock_dir); rm -f $(clock_dir)/*.result
	@test -f $(ODB) || { echo "FAIL clock_tree no database $(ODB)"; exit 1; }
	@if [ ! $(clock_spef) -nt $(ODB) ]; then \
	    ODB=$(ODB) CLOCK_SPEF=$(clock_spef) $(LAYOUT_OPENROAD) checks/layout/clock_parasitics.tcl > $(clock_dir)/parasitics.log 2>&1 \
	    || { tail -n 5 $(clock_dir)/parasitics.log; echo "FAIL clock_tree extraction stopped"; exit 1; }; fi
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    echo "== $$mode $$corner"; \
	    ODB=$(ODB) CLOCK_SPEF=$(clock_spef) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CHECK_OUT=$(clock_dir) \
	        /usr/bin/time -f '%e s' -o $(clock_dir)/$$mode.$$corner.time \
	        $(LAYOUT_OPENROAD) checks/layout/clock_tree.tcl > $(clock_dir)/$$mode.$$corner.log 2>&1; \
	    grep -v -e '^\[INFO' -e '^OpenROAD ' -e '^Features included' -e 'license' \
	        $(clock_dir)/$$mode.$$corner.log || true; \
	done; done
	$(call layout_step,clock_tree,$(clock_dir)/clock_tree.log,tclsh checks/layout/clock_tree_summary.tcl $(clock_dir))

check_clock_tree_fails:
	$(call layout_step,clock_tree_fails,$(LAYOUT_OUT)/clock_tree_fails/case.log,env ODB=$(ODB) BAD_ODB=$(LAYOUT_OUT)/clock_tree_fails/weak_buffer.odb $(LAYOUT_OPENROAD) tests/cases/clock_tree_weak_buffer.tcl,case)
	$(call expect_failure,check_clock_tree,ODB=$(LAYOUT_OUT)/clock_tree_fails/weak_buffer.odb,clock_tree.log,slew)

# LINK CLOCKING
check_link_clocking:
	$(call layout_step,link_clocking,$(LAYOUT_OUT)/link_clocking$(LAYOUT_SUFFIX)/link_clocking.log,env ODB=$(ODB) $(LAYOUT_OPENROAD) checks/layout/link_clocking.tcl)

check_link_clocking_fails:
	$(call layout_step,link_clocking_fails,$(LAYOUT_OUT)/link_clocking_fails/case.log,env ODB=$(ODB) BAD_ODB=$(LAYOUT_OUT)/link_clocking_fails/moved_flop.odb $(LAYOUT_OPENROAD) tests/cases/link_clocking_moved_flop.tcl,case)
	$(call expect_failure,check_link_clocking,ODB=$(LAYOUT_OUT)/link_clocking_fails/moved_flop.odb,link_clocking.log,clocked through VDD_LINK cell)

# TOPMETAL2
check_topmetal2:
	$(call layout_step,topmetal2,$(LAYOUT_OUT)/topmetal2$(LAYOUT_SUFFIX)/topmetal2.log,$(PYTHON_EXE) checks/layout/topmetal2.py $(GDS) $(DESIGN))

check_topmetal2_fails:
	@mkdir -p $(LAYOUT_OUT)/topmetal2_fails
	$(PYTHON_EXE) tests/cases/topmetal2_cases.py $(LAYOUT_OUT)/topmetal2_fails
	$(call expect_failure,check_topmetal2,GDS=$(LAYOUT_OUT)/topmetal2_fails/tm2_wide_lines.gds,topmetal2.log,1 TM2.bR)
	$(call expect_failure,check_topmetal2,GDS=$(LAYOUT_OUT)/topmetal2_fails/tm2_text_only.gds,topmetal2.log,1 shapes on TopMetal2)

# UTILIZATION
check_utilization:
	$(call layout_step,utilization,$(LAYOUT_OUT)/utilization$(LAYOUT_SUFFIX)/utilization.log,env ODB=$(ODB) $(LAYOUT_OPENROAD) checks/layout/utilization.tcl)

check_utilization_fails:
	$(call layout_step,utilization_fails,$(LAYOUT_OUT)/utilization_fails/case.log,env ODB=$(ODB) BAD_ODB=$(LAYOUT_OUT)/utilization_fails/short_core.odb $(LAYOUT_OPENROAD) tests/cases/utilization_short_core.tcl,case)
	$(call expect_failure,check_utilization,ODB=$(LAYOUT_OUT)/utilization_fails/short_core.odb,utilization.log,window)

# DIODES ON THE LINK SUPPLY
check_link_diodes:
	$(call layout_step,link_diodes,$(LAYOUT_OUT)/link_diodes$(LAYOUT_SUFFIX)/link_diodes.log,env ODB=$(ODB) $(LAYOUT_OPENROAD) checks/layout/link_diodes.tcl)

check_link_diodes_fails:
	$(call layout_step,link_diodes_fails,$(LAYOUT_OUT)/link_diodes_fails/case.log,env ODB=$(ODB) BAD_ODB=$(LAYOUT_OUT)/link_diodes_fails/inserted.odb $(LAYOUT_OPENROAD) tests/cases/link_diodes_inserted.tcl,case)
	$(call expect_failure,check_link_diodes,ODB=$(LAYOUT_OUT)/link_diodes_fails/inserted.odb,link_diodes.log,hold a core net)
