# spare-register trial
# REFUSED_SEEN as a register of its own, made from a spare flip-flop and spare gates by a metal-only ECO
# on a copy of the base's routed database. It is a trial, and no revision is built from it.
# The RTL and testbench patches in eco/spare_register/ go to a copy of the sources, as the metal-fix
# revision's do, and the ECO reuses the metal-fix revision's routing, splice and last session.
SPARE_REGISTER_DIR := build/spare_register
SPARE_REGISTER_SOURCE := $(SPARE_REGISTER_DIR)/src
SPARE_REGISTER_DESIGN := $(SPARE_REGISTER_DIR)/design.json
SPARE_REGISTER_RTL := $(addprefix $(SPARE_REGISTER_SOURCE)/,$(RTL))
SPARE_REGISTER_BENCH := $(addprefix $(SPARE_REGISTER_SOURCE)/,$(BENCH))
SPARE_REGISTER_CASES := $(SPARE_REGISTER_SOURCE)/tests/cases

.PHONY: spare-register-source spare-register-bench spare-register-bench-base spare-register-xcheck \
  spare-register-synth
spare-register-source: $(SPARE_REGISTER_DESIGN)

# patched copy
SPARE_REGISTER_INPUTS = design.json $(sort $(wildcard rtl/* tb/*)) $(shell find tests/cases -type f | sort) \
  eco/spare_register/rtl.patch eco/spare_register/tb.patch eco/spare_register.mk

$(SPARE_REGISTER_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARE_REGISTER_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SPARE_REGISTER_DESIGN): $(SPARE_REGISTER_DIR)/source.sha256
	@rm -rf $(SPARE_REGISTER_SOURCE) $@
	@mkdir -p $(SPARE_REGISTER_SOURCE)/tests
	cp -r rtl tb design.json $(SPARE_REGISTER_SOURCE)/
	cp -r tests/cases $(SPARE_REGISTER_SOURCE)/tests/
	patch -p1 -d $(SPARE_REGISTER_SOURCE) --fuzz=0 --no-backup-if-mismatch < eco/spare_register/rtl.patch
	patch -p1 -d $(SPARE_REGISTER_SOURCE) --fuzz=0 --no-backup-if-mismatch < eco/spare_register/tb.patch
	$(PYTHON) -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); bench = design["bench"]; \
	  copies = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"], design["inc"] = copies(design["files"]), copies(design["inc"]); \
	  bench["files"], bench["inc"], bench["data"] = copies(bench["files"]), copies(bench["inc"]), copies(bench["data"]); \
	  bench["plusargs"] = [plusargs + " +cases=" + root + "/tests/cases" for plusargs in bench["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SPARE_REGISTER_SOURCE) $@.tmp
	@mv $@.tmp $@

# the testbench, every run of the design file on the patched RTL
SPARE_REGISTER_SIM = $(SIM) --top $(TOP)_tb --timescale $(METAL_FIX_TIMESCALE) $(SRAM_SIM_MODELS) \
  $(SPARE_REGISTER_SOURCE)/tb/clock_gate_cell.v

spare-register-bench: $(SPARE_REGISTER_DESIGN)
	@rm -rf $(SPARE_REGISTER_DIR)/bench
	@mkdir -p $(SPARE_REGISTER_DIR)/bench
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SPARE_REGISTER_DESIGN) | { \
	  failed=0; \
	  while read -r plusargs; do \
	    log=$(SPARE_REGISTER_DIR)/bench/$$(echo "$$plusargs" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g').log; \
	    start=$$(date +%s); \
	    $(SPARE_REGISTER_SIM) $(SPARE_REGISTER_RTL) $(SPARE_REGISTER_BENCH) $$plusargs +period_ns=$(METAL_FIX_PERIOD) < /dev/null > $$log 2>&1; \
	    ( $(call sim_verdict,$$log,[0-9]+ errors,BENCH PASS) ) || failed=$$((failed + 1)); \
	  done; \
	  echo "spare-register-bench: $$failed runs failed"; \
	  [ $$failed -eq 0 ]; }

# the refused-seen run on the base RTL must fail, and its first error must be REFUSED_SEEN's
SPARE_REGISTER_NEW_RUN = +test=refused_seen +case=workload +cases=$(SPARE_REGISTER_CASES)

spare-register-bench-base: $(SPARE_REGISTER_DESIGN)
	@rm -rf $(SPARE_REGISTER_DIR)/bench-base
	@mkdir -p $(SPARE_REGISTER_DIR)/bench-base
	@log=$(SPARE_REGISTER_DIR)/bench-base/refused_seen.log; \
	start=$$(date +%s); \
	$(SPARE_REGISTER_SIM) $(RTL) $(SPARE_REGISTER_BENCH) $(SPARE_REGISTER_NEW_RUN) +period_ns=$(METAL_FIX_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^([0-9]+ errors|BENCH )' $$log; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	echo "first failure: $${first:-none}"; \
	echo "$$log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if grep -qE '^[0-9]+ errors' $$log && grep -qx 'BENCH FAIL' $$log && echo "$$first" | grep -q 'REFUSED_SEEN'; then \
	  echo "spare-register-bench-base: the base RTL fails the refused-seen run on REFUSED_SEEN, as it must"; \
	else \
	  echo "spare-register-bench-base: the refused-seen run did not fail on REFUSED_SEEN"; tail -20 $$log; exit 1; \
	fi

# four-state check after reset on the patched RTL
spare-register-xcheck: $(SPARE_REGISTER_DESIGN)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(SPARE_REGISTER_RTL)" XCHECK_DIR=$(SPARE_REGISTER_DIR)/xcheck

# synthesis and the equivalence proof use the base's own recipes, pointed at the patched RTL
SPARE_REGISTER_TOOLS = RTL="$(SPARE_REGISTER_RTL)" SYNTH_DIR=$(SPARE_REGISTER_DIR)/synth STAMPS=$(SPARE_REGISTER_DIR)/stamps

spare-register-synth: $(SPARE_REGISTER_DESIGN)
	$(MAKE) --no-print-directory $(SPARE_REGISTER_DIR)/synth/$(TOP).v $(SPARE_REGISTER_TOOLS)

# the ECO
SPARE_REGISTER_BASE_DIR ?= $(RESULTS)
SPARE_REGISTER_ECO_DIR ?= $(CURDIR)/build/spare_register_eco
SPARE_REGISTER_THREADS := 3

.PHONY: spare-register-eco spare-register-checks
spare-register-eco: $(SPARE_REGISTER_ECO_DIR)/6_final.def

# the stamp stays in the base's stamp folder, so that the proof's sub-make, which has the
# patched RTL's own STAMPS, finds it and does not redo the ECO
SPARE_REGISTER_STAMP := build/stamps/spare-register-eco.sha256

$(SPARE_REGISTER_STAMP): STAMP_FILES = $(SPARE_REGISTER_BASE_DIR)/6_final.odb \
  $(SPARE_REGISTER_BASE_DIR)/6_final.def constraints/func.sdc constraints/shift.sdc eco/spare_register_eco.tcl \
  eco/spare_register_timing.tcl eco/metal_fix_route.tcl eco/metal_fix_splice.py eco/metal_fix_final.tcl eco/extract.tcl
$(SPARE_REGISTER_STAMP): STAMP_TEXT = $(SPARE_REGISTER_ECO_DIR) $(TOOL_VERSIONS)

# the rewiring on the database, then the metal-fix revision's routing of the changed nets
# with every other net held, its splice and its last session, which also times the register
$(SPARE_REGISTER_ECO_DIR)/6_final.def: $(SPARE_REGISTER_STAMP) $(FLOW_MEMORY_LIBS)
	@rm -rf $(SPARE_REGISTER_ECO_DIR)/6_final.* $(SPARE_REGISTER_ECO_DIR)/reports
	@mkdir -p $(SPARE_REGISTER_ECO_DIR)
	cp $(SPARE_REGISTER_BASE_DIR)/6_final.odb $(SPARE_REGISTER_ECO_DIR)/base.odb
	@start=$$(date +%s); \
	export METAL_FIX_ECO_DIR=$(SPARE_REGISTER_ECO_DIR) METAL_FIX_THREADS=$(SPARE_REGISTER_THREADS) \
	  METAL_FIX_LEFS="$(METAL_FIX_LEFS)"; \
	METAL_FIX_BASE_ODB=$(SPARE_REGISTER_ECO_DIR)/base.odb \
	  $(METAL_FIX_SESSION) eco/spare_register_eco.tcl > $(SPARE_REGISTER_ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(SPARE_REGISTER_ECO_DIR)/eco.log; exit 1; }; \
	grep -E 'FLW-1(13[5-9]|14[0-5])' $(SPARE_REGISTER_ECO_DIR)/eco.log; \
	METAL_FIX_BOTTOM_LAYER=Metal2 METAL_FIX_TOP_LAYER=Metal4 \
	  $(METAL_FIX_SESSION) eco/metal_fix_route.tcl > $(SPARE_REGISTER_ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(SPARE_REGISTER_ECO_DIR)/route.log; exit 1; }; \
	grep -E 'FLW-102[35]|GRT-0018' $(SPARE_REGISTER_ECO_DIR)/route.log; \
	$(PYTHON) eco/metal_fix_splice.py --patched $(SPARE_REGISTER_ECO_DIR)/patched.def \
	  --routed $(SPARE_REGISTER_ECO_DIR)/routed.def --nets $(SPARE_REGISTER_ECO_DIR)/changed_nets.txt \
	  --output $(SPARE_REGISTER_ECO_DIR)/6_final.def.new || exit 1; \
	mv $(SPARE_REGISTER_ECO_DIR)/6_final.def.new $(SPARE_REGISTER_ECO_DIR)/6_final.def; \
	METAL_FIX_SLOW_LIBS="$(METAL_FIX_SLOW_LIBS)" METAL_FIX_FAST_LIBS="$(METAL_FIX_FAST_LIBS)" \
	  METAL_FIX_EXTRACTOR=$(METAL_FIX_EXTRACTOR) METAL_FIX_EXTRACT_TCL=eco/extract.tcl \
	  METAL_FIX_SDC_DIR=constraints PLATFORM_DIR=$(PLATFORM_DIR) \
	  METAL_FIX_PATCH_NETS="$$(cat $(SPARE_REGISTER_ECO_DIR)/patch_nets.txt)" \
	  METAL_FIX_FINAL_REPORTS=eco/spare_register_timing.tcl \
	  $(METAL_FIX_SESSION) eco/metal_fix_final.tcl > $(SPARE_REGISTER_ECO_DIR)/final.log 2>&1 \
	  || { rm -f $(SPARE_REGISTER_ECO_DIR)/6_final.def; tail -20 $(SPARE_REGISTER_ECO_DIR)/final.log; exit 1; }; \
	echo "spare-register-eco: $$(( $$(date +%s) - start )) s, logs in $(SPARE_REGISTER_ECO_DIR)"
	@rm -f $(SPARE_REGISTER_ECO_DIR)/base.odb $(SPARE_REGISTER_ECO_DIR)/routed.def
	@cat $(SPARE_REGISTER_ECO_DIR)/metal_fix_timing.txt $(SPARE_REGISTER_ECO_DIR)/spare_register_timing.txt
	@echo "misses:"; cat $(SPARE_REGISTER_ECO_DIR)/metal_fix_misses.txt

$(SPARE_REGISTER_ECO_DIR)/6_final.odb $(SPARE_REGISTER_ECO_DIR)/6_final.v: $(SPARE_REGISTER_ECO_DIR)/6_final.def
	@test -f $@

# the metal-fix revision's checks of cells, connections, wiring and masks against the start,
# then the misses of the last session
spare-register-checks: $(SPARE_REGISTER_ECO_DIR)/6_final.def
	$(PYTHON) eco/check_metal_fix.py --start $(SPARE_REGISTER_BASE_DIR)/6_final.def \
	  --revision $(SPARE_REGISTER_ECO_DIR)/6_final.def $(addprefix --lef ,$(METAL_FIX_LEFS)) \
	  --report $(SPARE_REGISTER_ECO_DIR)/check_metal_fix.txt
	@test -f $(SPARE_REGISTER_ECO_DIR)/metal_fix_misses.txt || { echo "spare-register-checks: no record of misses"; exit 1; }
	@if [ -s $(SPARE_REGISTER_ECO_DIR)/metal_fix_misses.txt ]; then \
	  echo "spare-register-checks: misses"; cat $(SPARE_REGISTER_ECO_DIR)/metal_fix_misses.txt; exit 1; fi
	@echo "spare-register-checks: no misses in timing, transition, load, router or antennas"

# scan shift through the trial's routed netlist, whose spare flip-flop keeps its place in its chain
.PHONY: spare-register-scan-flush
spare-register-scan-flush: $(SPARE_REGISTER_ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(SPARE_REGISTER_ECO_DIR)/6_final.v \
	  SCAN_DIR=$(SPARE_REGISTER_DIR)/scan_flush

# the whole trial; every step runs after a failure too, and the proof of the routed netlist
# against the patched RTL is spare-register-equivalence (tools/tools.mk)
SPARE_REGISTER_STEPS := spare-register-source spare-register-bench spare-register-bench-base spare-register-xcheck \
  spare-register-synth spare-register-eco spare-register-checks spare-register-equivalence spare-register-scan-flush

.PHONY: spare-register-trial
spare-register-trial:
	@trial_start=$$(date +%s); passed=0; failures=""; \
	for step in $(SPARE_REGISTER_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failures="$$failures $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "spare-register-trial: $$passed of $(words $(SPARE_REGISTER_STEPS)) steps passed in $$(( $$(date +%s) - trial_start )) s"; \
	[ -z "$$failures" ]

# sign-off's timing and frozen checks on the trial, from a copy of the metal-fix revision's
# configuration that names the trial's sources and layout; the trial has no configuration of
# its own, since no revision comes of it
SPARE_REGISTER_SIGNOFF := $(SPARE_REGISTER_DIR)/signoff.toml
SPARE_REGISTER_SIGNOFF_CHECKS ?= frozen,corners,parasitics,slack,clocks,electrical

$(SPARE_REGISTER_SIGNOFF): signoff/$(TOP)_metal_fix.toml
	@mkdir -p $(@D)
	sed -e '1a name = "$(TOP)_spare_register"' -e 's|build/metal_fix/design.json|$(SPARE_REGISTER_DESIGN)|' \
	  -e 's|build/metal_fix/synth/|$(SPARE_REGISTER_DIR)/synth/|' -e 's|^metal_fix = .*|metal_fix = "$(patsubst $(CURDIR)/%,%,$(SPARE_REGISTER_ECO_DIR))"|' \
	  $< > $@.tmp
	@grep -q '^name = "$(TOP)_spare_register"' $@.tmp && grep -q 'spare_register_eco' $@.tmp && \
	  ! grep -q 'build/metal_fix[/"]' $@.tmp || { echo "$@: the metal-fix configuration has changed"; exit 1; }
	@mv $@.tmp $@

.PHONY: spare-register-signoff
spare-register-signoff: $(SPARE_REGISTER_SIGNOFF) $(SPARE_REGISTER_DESIGN) $(SPARE_REGISTER_ECO_DIR)/6_final.def
	signoff run $(SPARE_REGISTER_SIGNOFF) --only $(SPARE_REGISTER_SIGNOFF_CHECKS) -j 3 \
	  --out build/signoff/$(TOP)_spare_register
