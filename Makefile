TOP := commutation_engine
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH := $(call design,d["bench"]["files"])

STAMPS := build/stamps
SYNTH_DIR := build/synth
RESULTS := $(CURDIR)/build/flow/results/ihp-sg13g2/$(TOP)/base
SYNTH_NETLIST := $(RESULTS)/1_2_yosys.v
SYNTH_SDC := $(RESULTS)/1_2_yosys.sdc
PLACED_DEF := $(RESULTS)/3_place.def
FINAL_NETLIST := $(RESULTS)/6_final.v

.PHONY: all
all: synth

include tools/tools.mk
-include flow/flow.mk
include handoff/handoff.mk
include tests/mutant_proofs/proofs.mk
include eco/eco.mk
include eco/metal_fix.mk
include eco/metal_fix_eco.mk
include eco/spare_register.mk
include eco/extended_metal_fix.mk
include eco/rule_spacing.mk
include flow/faults.mk

# the last netlist that the flow has written
FLOW_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))

# content stamps
# a stamp is rewritten only when the digest of its files changes, so the stages behind it
# follow content and not dates
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES) > $@.new
	@echo '$(STAMP_TEXT)' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# synthesis, handed to the flow
.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(SYNTH_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# testbench on the RTL, its mutants and coverage
$(STAMPS)/bench.sha256: STAMP_FILES = design.json $(CONFIG) signoff/$(TOP).limits.toml $(RTL) $(BENCH) \
  $(shell find tests/cases -type f 2>/dev/null | sort)

build/bench.passed: $(STAMPS)/bench.sha256
	@rm -f $@
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench
	@touch $@

.PHONY: bench
bench: build/bench.passed

# the project's own tests
.PHONY: model-test lanes-test test
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# the testbench on a copy of the RTL with the other lane count
lanes-test:
	bash tests/tb_lanes.sh 16

# the strict antenna check's script on bad inputs and on two small layouts
.PHONY: antenna-test
antenna-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_antenna_strict.py

# the GDS comparison, which leaves out the dates, on small libraries
.PHONY: gds-compare-test
gds-compare-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_gds_compare.py

test: model-test lanes-test antenna-test gds-compare-test fault-coverage-test

# constraints and taps on the placed design
$(STAMPS)/early.sha256: STAMP_FILES = $(PLACED_DEF) constraints/func.sdc constraints/shift.sdc \
  $(CONFIG) signoff/$(TOP).limits.toml

build/early.passed: $(STAMPS)/early.sha256
	@rm -f $@
	signoff run $(CONFIG) --early $(PLACED_DEF)
	@touch $@

.PHONY: early early-synth
early: place build/early.passed

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/$(TOP).early-synth

# continuous integration
# every step runs after a failure too, so one failure does not hide the next
CI_STEPS := rtl-lint bench test mutant-proofs eco-checks-test rule-spacing-test metal-fix-checks-test handoff-test xcheck synth place route final \
  check-route scan-flush early check-floorplan equivalence-flow eco eco-checks equivalence-eco \
  metal-fix-source metal-fix-bench metal-fix-bench-base metal-fix-xcheck metal-fix-synth metal-fix-eco metal-fix-checks \
  metal-fix-equivalence-eco metal-fix-scan-flush extended-metal-fix-eco extended-metal-fix-checks \
  extended-metal-fix-equivalence-eco extended-metal-fix-scan-flush

# the metal-fix revision's routed netlist against the patched RTL, and through its scan chains
.PHONY: metal-fix-equivalence-eco metal-fix-scan-flush
metal-fix-equivalence-eco: metal-fix-eco
	$(MAKE) --no-print-directory metal-fix-equivalence NETLIST=$(METAL_FIX_ECO_DIR)/6_final.v

metal-fix-scan-flush: metal-fix-eco
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(METAL_FIX_ECO_DIR)/6_final.v

.PHONY: ci

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# full rebuild and sign-off of the four revisions; make release runs the same with the
# release bars
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
BASE_STEPS := xcheck check-floorplan equivalence-flow mutant-proofs
EXTENDED_STEPS := eco eco-checks-test rule-spacing-test eco-checks equivalence-eco
METAL_FIX_STEPS := metal-fix-source metal-fix-bench metal-fix-bench-base metal-fix-xcheck metal-fix-synth \
  metal-fix-eco metal-fix-checks-test metal-fix-checks
EXTENDED_METAL_FIX_STEPS := extended-metal-fix-eco extended-metal-fix-checks extended-metal-fix-equivalence-eco \
  extended-metal-fix-scan-flush
SIGNOFF_CONFIGS := $(CONFIG) signoff/$(TOP)_extended.toml signoff/$(TOP)_metal_fix.toml \
  signoff/$(TOP)_extended_metal_fix.toml

.PHONY: signoff release
signoff: preflight
	$(MAKE) --no-print-directory synth final
	$(MAKE) --no-print-directory $(BASE_STEPS) scan-flush SCAN_NETLIST=$(FINAL_NETLIST)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(EXTENDED_STEPS)
	signoff run signoff/$(TOP)_extended.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(METAL_FIX_STEPS)
	$(MAKE) --no-print-directory metal-fix-equivalence NETLIST=$(METAL_FIX_ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(METAL_FIX_ECO_DIR)/6_final.v
	signoff run signoff/$(TOP)_metal_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(EXTENDED_METAL_FIX_STEPS)
	signoff run signoff/$(TOP)_extended_metal_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# the kit's extra DRC rules, which a release run of a block of this size leaves out, on
# each revision's GDS in a run of its own; each of its jobs holds up to 8 GB
EXTRA_RULES_REVISIONS := $(TOP) $(TOP)_extended $(TOP)_metal_fix $(TOP)_extended_metal_fix
EXTRA_RULES_JOBS ?= 3

.PHONY: drc-extra-rules
drc-extra-rules:
	@failed=""; \
	for revision in $(EXTRA_RULES_REVISIONS); do \
	  signoff run signoff/extra_rules/$$revision.toml --only drc -j $(EXTRA_RULES_JOBS) \
	    --out build/signoff/$$revision.extra_rules || failed="$$failed $$revision"; \
	done; \
	[ -z "$$failed" ] || { echo "drc-extra-rules: failed on$$failed"; exit 1; }

# what a whole rebuild needs, looked for before it starts
# a piece that is missing stops it here and not an hour in; the commands of the tools in use
# come from tools/tools.mk
PREFLIGHT_COMMANDS = signoff klayout openroad sta sha256sum cmp patch $(TOOL_COMMANDS)
PREFLIGHT_TARGETS = synth final scan-flush $(BASE_STEPS) $(EXTENDED_STEPS) $(METAL_FIX_STEPS) metal-fix-equivalence \
  $(EXTENDED_METAL_FIX_STEPS)

.PHONY: preflight
preflight:
	@failed=0; \
	for command in $(PREFLIGHT_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "preflight: command $$command not found"; failed=1; }; \
	done; \
	$(PYTHON) -c 'import pytest' > /dev/null 2>&1 || { echo "preflight: PYTHON=$(PYTHON) cannot import pytest"; failed=1; }; \
	[ -f $(FLOW_HOME)/Makefile ] && [ -d $(PLATFORM_DIR) ] || \
	  { echo "preflight: FLOW_HOME=$(FLOW_HOME) holds no flow with the ihp-sg13g2 platform"; failed=1; }; \
	[ -d $(PDK_ROOT)/ihp-sg13g2/libs.ref ] || { echo "preflight: PDK_ROOT=$(PDK_ROOT) holds no ihp-sg13g2 kit"; failed=1; }; \
	for config in $(SIGNOFF_CONFIGS); do \
	  [ -f $$config ] || { echo "preflight: no sign-off configuration $$config"; failed=1; continue; }; \
	  command -v signoff > /dev/null && { signoff validate $$config > /dev/null 2>&1 || \
	    { echo "preflight: signoff validate $$config fails"; failed=1; }; }; \
	done; \
	targets=$$($(MAKE) --no-print-directory -pRrq -f $(firstword $(MAKEFILE_LIST)) : 2> /dev/null | \
	  sed -n 's/^\([a-z][-a-z0-9_]*\):.*/\1/p'); \
	for target in $(PREFLIGHT_TARGETS); do \
	  echo "$$targets" | grep -qx -- "$$target" || { echo "preflight: no make target $$target"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || { echo "preflight: FAIL, nothing was built"; exit 1; }; \
	echo "preflight: pass, $(words $(PREFLIGHT_COMMANDS)) commands, pytest, flow, kit, $(words $(SIGNOFF_CONFIGS)) configurations and $(words $(PREFLIGHT_TARGETS)) targets"

.PHONY: clean
clean:
	rm -rf build/synth build/stamps build/signoff build/bench.passed build/early.passed
