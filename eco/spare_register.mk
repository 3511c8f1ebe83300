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
