# extended-life revision
# a timing ECO on a copy of the base's routed database; the base's own build is left as it is
ECO_BASE_DIR ?= $(RESULTS)
ECO_DIR ?= $(CURDIR)/build/eco
ECO_SDC := $(ECO_DIR)/constraints/func.sdc $(ECO_DIR)/constraints/shift.sdc
ECO_THREADS := 4

ECO_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(FLOW_MEMORY_LIBS))
ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(FLOW_MEMORY_LIBS))
# parasitics come from OpenROAD's extractor, as the sign-off's do
ECO_EXTRACTOR ?= openroad
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: eco eco-checks eco-checks-test
eco: $(ECO_DIR)/6_final.gds

# the revision's constraints differ from the base's only by the patch
$(ECO_SDC) &: constraints/func.sdc constraints/shift.sdc eco/constraints.patch
	@rm -rf $(ECO_DIR)/constraints
	@mkdir -p $(ECO_DIR)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(ECO_DIR)/constraints/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/constraints.patch

$(STAMPS)/eco.sha256: STAMP_FILES = $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.def \
  constraints/func.sdc constraints/shift.sdc eco/constraints.patch eco/eco.tcl eco/extract.tcl flow/fastroute.tcl
$(STAMPS)/eco.sha256: STAMP_TEXT = $(ECO_DIR) $(TOOL_VERSIONS)

$(ECO_DIR)/6_final.odb: $(STAMPS)/eco.sha256 $(ECO_SDC) $(FLOW_MEMORY_LIBS)
	@rm -f $(ECO_DIR)/6_final.*
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_DIR)/base.odb
	@start=$$(date +%s); \
	ECO_DIR=$(ECO_DIR) ECO_BASE_ODB=$(ECO_DIR)/base.odb ECO_SDC_DIR=$(ECO_DIR)/constraints \
	  ECO_THREADS=$(ECO_THREADS) ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=flow/fastroute.tcl \
	  ECO_EXTRACTOR=$(ECO_EXTRACTOR) ECO_EXTRACT_TCL=eco/extract.tcl ECO_LEFS="$(ECO_TECH_LEF) $(ECO_LEFS)" \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1; \
	status=$$?; \
	grep -E 'FLW-10(0[0-35-8]|1[0-9])|ERROR' $(ECO_DIR)/eco.log; \
	echo "eco: exit $$status after $$(( $$(date +%s) - start )) s, log $(ECO_DIR)/eco.log"; \
	[ $$status -eq 0 ] || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@rm -f $(ECO_DIR)/base.odb
	@echo "misses:"; cat $(ECO_DIR)/eco_misses.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb
	@test -f $@

# the flow's GDS merge, run on the revision's DEF
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def
	@mkdir -p $(ECO_DIR)/objects $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ORFS) do-gds RESULTS_DIR=$(ECO_DIR) OBJECTS_DIR=$(ECO_DIR)/objects LOG_DIR=$(ECO_DIR)/logs \
	  REPORTS_DIR=$(ECO_DIR)/reports

# the revision's own targets, from the start and final DEF
eco-checks: $(ECO_DIR)/6_final.def $(ECO_SDC)
	$(PYTHON) eco/check_constraints.py --base constraints/func.sdc constraints/shift.sdc --revision $(ECO_SDC)
	$(PYTHON) eco/check_revision.py --start $(ECO_BASE_DIR)/6_final.def --revision $(ECO_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS))
	$(PYTHON) eco/check_rule_spacing.py --def $(ECO_DIR)/6_final.def --lef $(ECO_TECH_LEF)
	@test -f $(ECO_DIR)/eco_misses.txt || { echo "eco-checks: no record of misses"; exit 1; }
	@if [ -s $(ECO_DIR)/eco_misses.txt ]; then echo "eco-checks: misses"; cat $(ECO_DIR)/eco_misses.txt; exit 1; fi
	@echo "eco-checks: no misses in transition, hold, setup, clock wiring, router or antennas"

eco-checks-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider eco/test_check_revision.py eco/test_check_constraints.py
