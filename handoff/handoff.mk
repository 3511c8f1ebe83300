HANDOFF_DIR ?= build/handoff
HANDOFF_LOG_DIR ?= $(HANDOFF_DIR)/logs
HANDOFF_BASE_DIR ?= $(FLOW_RESULTS)
HANDOFF_ECO_DIR ?= build/eco
HANDOFF_METAL_FIX_DIR ?= build/metal_fix_eco
HANDOFF_EXTENDED_METAL_FIX_DIR ?= build/extended_metal_fix_eco
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_THREADS ?= 4
STA ?= sta

HANDOFF_REVISIONS := base extended_life metal_fix extended_life_metal_fix
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SESSION = $(OPENROAD_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# inputs of each revision
handoff_database_base = $(HANDOFF_BASE_DIR)/6_final.odb
handoff_def_base = $(HANDOFF_BASE_DIR)/6_final.def
handoff_gds_base = $(HANDOFF_BASE_DIR)/6_final.gds
handoff_constraints_base = constraints
handoff_database_extended_life = $(HANDOFF_ECO_DIR)/6_final.odb
handoff_def_extended_life = $(HANDOFF_ECO_DIR)/6_final.def
handoff_gds_extended_life = $(HANDOFF_ECO_DIR)/6_final.gds
handoff_constraints_extended_life = $(HANDOFF_ECO_DIR)/constraints
handoff_database_metal_fix = $(HANDOFF_METAL_FIX_DIR)/6_final.odb
handoff_def_metal_fix = $(HANDOFF_METAL_FIX_DIR)/6_final.def
handoff_gds_metal_fix = $(HANDOFF_METAL_FIX_DIR)/6_final.gds
handoff_constraints_metal_fix = constraints
handoff_database_extended_life_metal_fix = $(HANDOFF_EXTENDED_METAL_FIX_DIR)/6_final.odb
handoff_def_extended_life_metal_fix = $(HANDOFF_EXTENDED_METAL_FIX_DIR)/6_final.def
handoff_gds_extended_life_metal_fix = $(HANDOFF_EXTENDED_METAL_FIX_DIR)/6_final.gds
handoff_constraints_extended_life_metal_fix = $(HANDOFF_ECO_DIR)/constraints

# kit views of each corner, the memories' from the flow's copies
handoff_cells_slow := sg13g2_stdcell_slow_1p08V_125C
handoff_memories_slow := slow_1p08V_125C
handoff_cells_typ := sg13g2_stdcell_typ_1p20V_25C
handoff_memories_typ := typ_1p20V_25C
handoff_cells_fast := sg13g2_stdcell_fast_1p32V_m40C
handoff_memories_fast := fast_1p32V_m55C

# sign-off's output of each revision, whose parasitics the views take, so that they time as
# sign-off did; make signoff writes them
handoff_signoff_base = $(HANDOFF_SIGNOFF_DIR)/$(TOP)
handoff_signoff_extended_life = $(HANDOFF_SIGNOFF_DIR)/$(TOP)_extended
handoff_signoff_metal_fix = $(HANDOFF_SIGNOFF_DIR)/$(TOP)_metal_fix
handoff_signoff_extended_life_metal_fix = $(HANDOFF_SIGNOFF_DIR)/$(TOP)_extended_metal_fix
handoff_config_base = signoff/$(TOP).toml
handoff_config_extended_life = signoff/$(TOP)_extended.toml
handoff_config_metal_fix = signoff/$(TOP)_metal_fix.toml
handoff_config_extended_life_metal_fix = signoff/$(TOP)_extended_metal_fix.toml
handoff_parasitics = $(handoff_signoff_$(1))/parasitics/$(patsubst sg13g2_stdcell_%,%,$(handoff_cells_$(2))).spef

handoff_liberty = $(PLATFORM_DIR)/lib/$(handoff_cells_$(1)).lib \
  $(filter %_$(handoff_memories_$(1)).lib,$(FLOW_MEMORY_LIBS))

# $(1) source, $(2) copy
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) revision
define handoff_revision
handoff_views_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach report,setup hold clocks,\
    $(HANDOFF_DIR)/$(1)/reports/$(mode)_$(corner)_$(report).rpt)))

$(call handoff_copy,$(handoff_gds_$(1)),$(HANDOFF_DIR)/$(1)/$(TOP).gds)

$(HANDOFF_DIR)/$(1)/$(TOP).lef $(HANDOFF_DIR)/$(1)/$(TOP).v &: $(handoff_database_$(1)) \
  $(call handoff_liberty,slow) handoff/layout.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOG_DIR)/$(1)
	@echo "abstract and netlist of $(1)"
	@HANDOFF_LIBERTY="$(call handoff_liberty,slow)" HANDOFF_DATABASE=$(handoff_database_$(1)) \
	  HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v \
	  $(HANDOFF_SESSION) handoff/layout.tcl > $(HANDOFF_LOG_DIR)/$(1)/layout.log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/$(1)/$(TOP).lef $(HANDOFF_DIR)/$(1)/$(TOP).v; \
	    tail -20 $(HANDOFF_LOG_DIR)/$(1)/layout.log; exit 1; }

$(HANDOFF_DIR)/$(1)/manifest.sha256: $$(handoff_views_$(1)) $$(handoff_extras_$(1))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$$^) > manifest.sha256.tmp
	@mv $$@.tmp $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.sha256 \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOG_DIR)/$(1)/check_$(corner).passed)
	cd $(HANDOFF_DIR)/$(1) && sha256sum --check --quiet manifest.sha256
	@echo "handoff: $(1) in $(HANDOFF_DIR)/$(1), $$$$(wc -l < $(HANDOFF_DIR)/$(1)/manifest.sha256) files"
endef

# $(1) revision, $(2) corner
define handoff_corner
$(call handoff_parasitics,$(1),$(2)):
	@echo "handoff: no sign-off parasitics $$@ for $(1) at the $(2) corner; run make signoff first"
	@exit 1

$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef: $(call handoff_parasitics,$(1),$(2)) $(handoff_database_$(1)) \
  handoff/same_design.py $(handoff_config_$(1))
	@mkdir -p $$(@D)
	$(PYTHON) handoff/same_design.py $(handoff_signoff_$(1))/report.json $(handoff_def_$(1)) $(handoff_config_$(1))
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef $(handoff_database_$(1)) \
  $(call handoff_liberty,$(2)) $(handoff_constraints_$(1))/func.sdc handoff/views.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOG_DIR)/$(1)
	@echo "timing model of $(1) at the $(2) corner"
	@HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" HANDOFF_DATABASE=$(handoff_database_$(1)) \
	  HANDOFF_SDC=$(handoff_constraints_$(1))/func.sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF_LOG_DIR)/$(1)/model_$(2).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef \
	  HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib HANDOFF_LIBRARY=$(TOP)_$(2) \
	  $(HANDOFF_SESSION) handoff/views.tcl > $(HANDOFF_LOG_DIR)/$(1)/views_$(2).log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib; \
	    tail -20 $(HANDOFF_LOG_DIR)/$(1)/views_$(2).log; exit 1; }

$(HANDOFF_LOG_DIR)/$(1)/check_$(2).passed: $(HANDOFF_DIR)/$(1)/manifest.sha256 handoff/check.tcl
	@rm -f $$@
	@echo "check of $(1) at the $(2) corner"
	@HANDOFF_TOP=$(TOP) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib \
	  HANDOFF_WRAPPER=$(HANDOFF_LOG_DIR)/$(1)/check_$(2).v \
	  HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef \
	  HANDOFF_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode).sdc)" \
	  $(STA) -no_init -no_splash -exit handoff/check.tcl > $(HANDOFF_LOG_DIR)/$(1)/check_$(2).log 2>&1; \
	status=$$$$?; \
	grep -E '^((liberty|lef|netlist|spef|sdc):|FAIL )' $(HANDOFF_LOG_DIR)/$(1)/check_$(2).log; \
	[ $$$$status -eq 0 ] && grep -qx 'HANDOFF CHECK PASS' $(HANDOFF_LOG_DIR)/$(1)/check_$(2).log \
	  || { tail -5 $(HANDOFF_LOG_DIR)/$(1)/check_$(2).log; exit 1; }
	@touch $$@
endef

# $(1) revision, $(2) corner, $(3) mode
# the slow corner's session also writes the mode's constraints as the timer read them
define handoff_mode
$(foreach report,setup hold clocks,$(HANDOFF_DIR)/$(1)/reports/$(3)_$(2)_$(report).rpt) \
  $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc) &: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef \
  $(handoff_database_$(1)) $(call handoff_liberty,$(2)) $(handoff_constraints_$(1))/$(3).sdc handoff/timing.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports $(HANDOFF_LOG_DIR)/$(1)
	@echo "$(3) timing of $(1) at the $(2) corner"
	@HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" HANDOFF_DATABASE=$(handoff_database_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef HANDOFF_SDC=$(handoff_constraints_$(1))/$(3).sdc \
	  HANDOFF_REPORTS=$(HANDOFF_DIR)/$(1)/reports/$(3)_$(2) \
	  $(if $(filter slow,$(2)),HANDOFF_WRITTEN_SDC=$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc) \
	  $(HANDOFF_SESSION) handoff/timing.tcl > $(HANDOFF_LOG_DIR)/$(1)/timing_$(3)_$(2).log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/$(1)/reports/$(3)_$(2)_*.rpt $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc); \
	    tail -20 $(HANDOFF_LOG_DIR)/$(1)/timing_$(3)_$(2).log; exit 1; }
	@grep -h -E '^(worst slack|tns)' $(HANDOFF_DIR)/$(1)/reports/$(3)_$(2)_setup.rpt \
	  $(HANDOFF_DIR)/$(1)/reports/$(3)_$(2)_hold.rpt | paste -s -d ' '
endef

# each ECO revision also carries the scripts of its ECO, its main script named so that a
# missing one stops the hand-off
handoff_scripts_extended_life := eco/eco.tcl eco/extract.tcl
handoff_scripts_metal_fix := $(sort eco/metal_fix_eco.tcl $(wildcard eco/metal_fix*.tcl eco/metal_fix*.py)) eco/extract.tcl
handoff_scripts_extended_life_metal_fix := $(handoff_scripts_metal_fix)

$(foreach revision,extended_life metal_fix extended_life_metal_fix,\
  $(eval handoff_extras_$(revision) := $(addprefix $(HANDOFF_DIR)/$(revision)/eco/,$(notdir $(handoff_scripts_$(revision)))))\
  $(foreach script,$(handoff_scripts_$(revision)),\
    $(eval $(call handoff_copy,$(script),$(HANDOFF_DIR)/$(revision)/eco/$(notdir $(script))))))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner,$(revision),$(corner)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(revision),$(corner),$(mode))))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# the check that holds a hand-off to sign-off's layout, on bad inputs
.PHONY: handoff-test
handoff-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider handoff/test_same_design.py
