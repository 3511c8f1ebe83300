# metal-fix revision
# a metal-only ECO on a copy of the base's routed database: spare cells are rewired for
# STATUS bit 4, and only the nets whose pins change are routed again, below Metal5
METAL_FIX_BASE_DIR ?= $(RESULTS)
METAL_FIX_ECO_DIR ?= $(CURDIR)/build/metal_fix_eco
METAL_FIX_THREADS := 4
METAL_FIX_SESSION = $(OPENROAD_EXE) -no_init -no_splash -exit

METAL_FIX_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
METAL_FIX_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(FLOW_MEMORY_LIBS))
METAL_FIX_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(FLOW_MEMORY_LIBS))
# parasitics come from OpenROAD's extractor, as the sign-off's do
METAL_FIX_EXTRACTOR ?= openroad
# the constraints that the last session times with, and the reach in microns beyond which
# a far group of the OR is joined in its own island and a stacked gate of the patch is
# carried by a buffer (none: no limit)
METAL_FIX_SDC_DIR ?= constraints
METAL_FIX_REACH ?=

.PHONY: metal-fix-eco metal-fix-checks metal-fix-checks-test
metal-fix-eco: $(METAL_FIX_ECO_DIR)/6_final.gds

# the stamp stays in the base's stamp folder, so that a sub-make with its own STAMPS (the
# patched RTL's synthesis and proof) finds it and does not redo the ECO
METAL_FIX_STAMP ?= build/stamps/metal-fix-eco.sha256

$(METAL_FIX_STAMP): STAMP_FILES = $(METAL_FIX_BASE_DIR)/6_final.odb $(METAL_FIX_BASE_DIR)/6_final.def \
  $(METAL_FIX_SDC_DIR)/func.sdc $(METAL_FIX_SDC_DIR)/shift.sdc eco/metal_fix_eco.tcl eco/metal_fix_route.tcl eco/metal_fix_splice.py \
  eco/metal_fix_final.tcl eco/extract.tcl
$(METAL_FIX_STAMP): STAMP_TEXT = $(METAL_FIX_ECO_DIR) $(METAL_FIX_REACH) $(TOOL_VERSIONS)

# the rewiring on the database, the changed nets routed in a session of their own with
# every other net held, their wiring taken into the patched DEF, then the views and timing
$(METAL_FIX_ECO_DIR)/6_final.def: $(METAL_FIX_STAMP) $(FLOW_MEMORY_LIBS)
	@rm -rf $(METAL_FIX_ECO_DIR)/6_final.* $(METAL_FIX_ECO_DIR)/reports
	@mkdir -p $(METAL_FIX_ECO_DIR)
	cp $(METAL_FIX_BASE_DIR)/6_final.odb $(METAL_FIX_ECO_DIR)/base.odb
	@start=$$(date +%s); \
	export METAL_FIX_ECO_DIR=$(METAL_FIX_ECO_DIR) METAL_FIX_THREADS=$(METAL_FIX_THREADS) METAL_FIX_LEFS="$(METAL_FIX_LEFS)" \
	  METAL_FIX_REACH=$(METAL_FIX_REACH); \
	METAL_FIX_BASE_ODB=$(METAL_FIX_ECO_DIR)/base.odb \
	  $(METAL_FIX_SESSION) eco/metal_fix_eco.tcl > $(METAL_FIX_ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(METAL_FIX_ECO_DIR)/eco.log; exit 1; }; \
	grep -E 'FLW-10(3[5-9]|4[0-9]|50|6[0-9])' $(METAL_FIX_ECO_DIR)/eco.log; \
	METAL_FIX_BOTTOM_LAYER=Metal2 METAL_FIX_TOP_LAYER=Metal4 \
	  $(METAL_FIX_SESSION) eco/metal_fix_route.tcl > $(METAL_FIX_ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(METAL_FIX_ECO_DIR)/route.log; exit 1; }; \
	grep -E 'FLW-102[35]|GRT-0018' $(METAL_FIX_ECO_DIR)/route.log; \
	$(PYTHON) eco/metal_fix_splice.py --patched $(METAL_FIX_ECO_DIR)/patched.def \
	  --routed $(METAL_FIX_ECO_DIR)/routed.def --nets $(METAL_FIX_ECO_DIR)/changed_nets.txt \
	  --output $(METAL_FIX_ECO_DIR)/6_final.def.new || exit 1; \
	mv $(METAL_FIX_ECO_DIR)/6_final.def.new $(METAL_FIX_ECO_DIR)/6_final.def; \
	METAL_FIX_SLOW_LIBS="$(METAL_FIX_SLOW_LIBS)" METAL_FIX_FAST_LIBS="$(METAL_FIX_FAST_LIBS)" \
	  METAL_FIX_EXTRACTOR=$(METAL_FIX_EXTRACTOR) METAL_FIX_EXTRACT_TCL=eco/extract.tcl \
	  METAL_FIX_SDC_DIR=$(METAL_FIX_SDC_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(METAL_FIX_SESSION) eco/metal_fix_final.tcl > $(METAL_FIX_ECO_DIR)/final.log 2>&1 \
	  || { rm -f $(METAL_FIX_ECO_DIR)/6_final.def; tail -20 $(METAL_FIX_ECO_DIR)/final.log; exit 1; }; \
	echo "metal-fix-eco: $$(( $$(date +%s) - start )) s, logs in $(METAL_FIX_ECO_DIR)"
	@rm -f $(METAL_FIX_ECO_DIR)/base.odb $(METAL_FIX_ECO_DIR)/routed.def
	@cat $(METAL_FIX_ECO_DIR)/metal_fix_timing.txt
	@echo "misses:"; cat $(METAL_FIX_ECO_DIR)/metal_fix_misses.txt

$(METAL_FIX_ECO_DIR)/6_final.odb $(METAL_FIX_ECO_DIR)/6_final.v: $(METAL_FIX_ECO_DIR)/6_final.def
	@test -f $@

# the flow's GDS merge, run on the revision's DEF
$(METAL_FIX_ECO_DIR)/6_final.gds: $(METAL_FIX_ECO_DIR)/6_final.def
	@mkdir -p $(METAL_FIX_ECO_DIR)/objects $(METAL_FIX_ECO_DIR)/logs $(METAL_FIX_ECO_DIR)/reports
	$(ORFS) do-gds RESULTS_DIR=$(METAL_FIX_ECO_DIR) OBJECTS_DIR=$(METAL_FIX_ECO_DIR)/objects \
	  LOG_DIR=$(METAL_FIX_ECO_DIR)/logs REPORTS_DIR=$(METAL_FIX_ECO_DIR)/reports

# the revision against its start: cells, connections, wiring and masks, then the
# router, antennas, timing, transition and load that the ECO's last session recorded
metal-fix-checks: $(METAL_FIX_ECO_DIR)/6_final.def
	$(PYTHON) eco/check_metal_fix.py --start $(METAL_FIX_BASE_DIR)/6_final.def \
	  --revision $(METAL_FIX_ECO_DIR)/6_final.def $(addprefix --lef ,$(METAL_FIX_LEFS)) \
	  --report $(METAL_FIX_ECO_DIR)/check_metal_fix.txt
	$(PYTHON) eco/check_rule_spacing.py --def $(METAL_FIX_ECO_DIR)/6_final.def --lef $(ECO_TECH_LEF)
	@test -f $(METAL_FIX_ECO_DIR)/metal_fix_misses.txt || { echo "metal-fix-checks: no record of misses"; exit 1; }
	@if [ -s $(METAL_FIX_ECO_DIR)/metal_fix_misses.txt ]; then \
	  echo "metal-fix-checks: misses"; cat $(METAL_FIX_ECO_DIR)/metal_fix_misses.txt; exit 1; fi
	@echo "metal-fix-checks: no misses in timing, transition, load, router or antennas"

metal-fix-checks-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider eco/test_check_metal_fix.py
