FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/commutation_engine/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/commutation_engine/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_HOME ?= /opt/orfs/flow
FLOW_PYTHON ?= $(or $(PYTHON),python3)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

FLOW_LIBERTY := $(FLOW_WORK)/liberty
FLOW_MEMORY_LIBS := $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_LIBERTY)/$(memory)_$(corner).lib))

# memory views with the output load limit in picofarads
$(FLOW_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@.tmp
	@grep -q 'max_capacitance *: 0.064' $@.tmp || { echo "$<: output load limit not found"; exit 1; }
	@mv $@.tmp $@

FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_MEMORY_LIBS) \
  flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pin_registers.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS = flow/first_placement.tcl flow/spares.tcl flow/scan_stitch.tcl flow/ties.tcl flow/pin_cells.tcl flow/place_repair.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl constraints/func.sdc
ROUTE_INPUTS = flow/post_global_route.tcl flow/decap.tcl
FINAL_INPUTS =

# a stage runs when its stamp differs from the saved one, and starts from the
# database that the stage before it saved
# $(1) stage, $(2) stage before it or -, $(3) inputs, $(4) steps of the flow
define flow_stage
.PHONY: $(1)
$(1): $(if $(filter-out -,$(2)),$(2)) $(filter $(FLOW_RESULTS)/% $(FLOW_LIBERTY)/%,$(3))
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$$$($(FLOW_PYTHON) flow/stage_stamp.py $(FLOW_STAMPS) $(1) $(2) flow/config.mk $(3)) && \
	if [ "$$$$stamp" = "$$$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha && \
	  $(ORFS) $(4) && \
	  echo $$$$stamp > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

$(eval $(call flow_stage,floorplan,-,$(FLOORPLAN_INPUTS),do-1_synth do-floorplan))
$(eval $(call flow_stage,place,floorplan,$(PLACE_INPUTS),do-place))
$(eval $(call flow_stage,cts,place,$(CTS_INPUTS),do-cts))
$(eval $(call flow_stage,route,cts,$(ROUTE_INPUTS),do-route))
$(eval $(call flow_stage,final,route,$(FINAL_INPUTS),do-final do-gds))

# global route alone, with its timing repair, to judge a tree before detailed routing
.PHONY: global-route
global-route: cts
	$(ORFS) do-5_1_grt

SPARE_LIST := $(FLOW_REPORTS)/3_spare_cells.txt

.PHONY: check-floorplan
check-floorplan: place
	$(FLOW_PYTHON) flow/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk \
	  --spares $(SPARE_LIST)

# pictures come from OpenROAD's viewer, which reads the layout as DEF
# the spare cells of the routed layout are held to the placement stage's island list
.PHONY: check-route
check-route: final
	$(FLOW_PYTHON) flow/check_route.py --logs $(FLOW_WORK)/logs/ihp-sg13g2/commutation_engine/base
	$(FLOW_PYTHON) flow/check_floorplan.py --def $(FLOW_RESULTS)/6_final.def --config flow/config.mk \
	  --spares $(SPARE_LIST) --spares-only

.PHONY: layout-images
layout-images: congestion
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_DIR=$(FLOW_REPORTS)/images \
	  openroad -gui -exit -no_splash -threads 8 flow/images.tcl
	$(FLOW_PYTHON) flow/congestion_map.py --def $(FLOW_RESULTS)/3_place.def \
	  --report $(FLOW_REPORTS)/3_congestion.rpt --output $(FLOW_REPORTS)/images/congestion.png

.PHONY: congestion
congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# figures of the routed run at each corner, for the runs table
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FIGURE_LIBS_slow := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(filter %_slow_1p08V_125C.lib,$(FLOW_MEMORY_LIBS))
FIGURE_LIBS_fast := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(filter %_fast_1p32V_m55C.lib,$(FLOW_MEMORY_LIBS))
FIGURE_DB ?= $(FLOW_RESULTS)/6_final.odb
FIGURE_SDC ?= $(CURDIR)/constraints/func.sdc
FIGURE_DIR ?= $(FLOW_REPORTS)

.PHONY: run-figures
run-figures: $(FLOW_MEMORY_LIBS)
	@for corner in slow fast; do \
	  libs="$(FIGURE_LIBS_slow)"; [ $$corner = fast ] && libs="$(FIGURE_LIBS_fast)"; \
	  RUN_DB=$(FIGURE_DB) RUN_CORNER=$$corner LIBERTY="$$libs" SDC=$(FIGURE_SDC) \
	    RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules FIGURES=$(FIGURE_DIR)/figures_$$corner.txt \
	    $(OPENROAD_EXE) -exit -threads 8 flow/run_figures.tcl > $(FIGURE_DIR)/figures_$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  grep -q '^hold_area_pct' $(FIGURE_DIR)/figures_$$corner.txt 2>/dev/null || \
	    { echo "run-figures: $$corner corner incomplete, see $(FIGURE_DIR)/figures_$$corner.log"; exit 1; }; \
	  cat $(FIGURE_DIR)/figures_$$corner.txt; \
	done

# the same figures at the slow corner on sign-off's own parasitics (maximum RC) in place of
# the flow's extraction at nominal RC, after a sign-off run of the base
FIGURE_SIGNOFF_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
.PHONY: run-figures-signoff
run-figures-signoff: $(FLOW_MEMORY_LIBS)
	@test -f $(FIGURE_SIGNOFF_SPEF) || { echo "run-figures-signoff: no $(FIGURE_SIGNOFF_SPEF); run sign-off first"; exit 1; }
	@RUN_DB=$(FIGURE_DB) RUN_CORNER=slow LIBERTY="$(FIGURE_LIBS_slow)" SDC=$(FIGURE_SDC) \
	  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules RUN_SPEF=$(abspath $(FIGURE_SIGNOFF_SPEF)) \
	  FIGURES=$(FIGURE_DIR)/figures_slow_signoff.txt \
	  $(OPENROAD_EXE) -exit -threads 8 flow/run_figures.tcl > $(FIGURE_DIR)/figures_slow_signoff.log 2>&1; \
	grep -q '^hold_area_pct' $(FIGURE_DIR)/figures_slow_signoff.txt 2>/dev/null || \
	  { echo "run-figures-signoff: incomplete, see $(FIGURE_DIR)/figures_slow_signoff.log"; exit 1; }
	@cat $(FIGURE_DIR)/figures_slow_signoff.txt

# stuck-at faults on the pins of the unused spare cells, which no test can reach, against
# every cell pin's of the routed netlist
.PHONY: spare-faults
spare-faults:
	@test -f $(FINAL_NETLIST) || { echo "spare-faults: no $(FINAL_NETLIST)"; exit 1; }
	$(FLOW_PYTHON) flow/spare_faults.py --netlist $(FINAL_NETLIST) \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(FLOW_REPORTS)/spare_faults.txt \
	  || { cat $(FLOW_REPORTS)/spare_faults.txt; exit 1; }
	@cat $(FLOW_REPORTS)/spare_faults.txt

# the routed layout with the memories named, for the README
.PHONY: routed-image
routed-image: final
	@mkdir -p $(FLOW_REPORTS)/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def IMAGE=$(FLOW_REPORTS)/images/routed_die.png \
	  openroad -gui -exit -no_splash -threads 4 flow/routed_image.tcl
	$(FLOW_PYTHON) flow/label_image.py --def $(FLOW_RESULTS)/6_final.def \
	  --image $(FLOW_REPORTS)/images/routed_die.png --output $(FLOW_REPORTS)/images/routed_layout.png

# the kit's antenna deck made strict (flow/antenna_strict.py), on the GDS of each revision;
# about an hour and 6 GB each, on one thread; the deck reads a relative report path from the
# layout's folder, so both paths are absolute
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR ?= build/antenna
antenna_gds_base = $(FLOW_RESULTS)/6_final.gds
antenna_gds_extended = build/eco/6_final.gds
antenna_gds_metal-fix = build/metal_fix_eco/6_final.gds
antenna_gds_extended-metal-fix = build/extended_metal_fix_eco/6_final.gds

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECK) flow/antenna_strict.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/antenna_strict.py deck $< $@

.PHONY: antenna-strict antenna-strict-base antenna-strict-extended antenna-strict-metal-fix \
  antenna-strict-extended-metal-fix
antenna-strict: antenna-strict-base antenna-strict-extended antenna-strict-metal-fix antenna-strict-extended-metal-fix
antenna-strict-base antenna-strict-extended antenna-strict-metal-fix antenna-strict-extended-metal-fix: antenna-strict-%: $(ANTENNA_DIR)/strict.drc
	@test -f $(antenna_gds_$*) || { echo "antenna: no layout $(antenna_gds_$*)"; exit 1; }
	@rm -f $(ANTENNA_DIR)/$*.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(antenna_gds_$*)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR)/$*.lyrdb) > $(ANTENNA_DIR)/$*.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/$*.log; exit 1; }
	$(FLOW_PYTHON) flow/antenna_strict.py count $(ANTENNA_DIR)/$*.lyrdb
