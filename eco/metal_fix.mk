# metal-fix revision
# STATUS bit 4 comes from eco/metal_fix/rtl.patch and its testbench from eco/metal_fix/tb.patch, both applied
# to a copy of the sources, so that the base's RTL and testbench stay as they are
METAL_FIX_DIR := build/metal_fix
METAL_FIX_SOURCE := $(METAL_FIX_DIR)/src
METAL_FIX_DESIGN := $(METAL_FIX_DIR)/design.json
METAL_FIX_RTL := $(addprefix $(METAL_FIX_SOURCE)/,$(RTL))
METAL_FIX_BENCH := $(addprefix $(METAL_FIX_SOURCE)/,$(BENCH))
METAL_FIX_CASES := $(METAL_FIX_SOURCE)/tests/cases
METAL_FIX_PERIOD := $(call design,[str(d["clocks"][0]["period_ns"])])
METAL_FIX_TIMESCALE := $(call design,[d["bench"]["timescale"]])

.PHONY: metal-fix-source metal-fix-bench metal-fix-bench-base metal-fix-xcheck metal-fix-synth
metal-fix-source: $(METAL_FIX_DESIGN)

# patched copy
METAL_FIX_INPUTS = design.json $(sort $(wildcard rtl/* tb/*)) $(shell find tests/cases -type f | sort) \
  eco/metal_fix/rtl.patch eco/metal_fix/tb.patch eco/metal_fix.mk

$(METAL_FIX_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_FIX_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the design file names the copies relative to the project's root, where the bench runs, and each run reads
# the copied cases
$(METAL_FIX_DESIGN): $(METAL_FIX_DIR)/source.sha256
	@rm -rf $(METAL_FIX_SOURCE) $@
	@mkdir -p $(METAL_FIX_SOURCE)/tests
	cp -r rtl tb design.json $(METAL_FIX_SOURCE)/
	cp -r tests/cases $(METAL_FIX_SOURCE)/tests/
	patch -p1 -d $(METAL_FIX_SOURCE) --fuzz=0 --no-backup-if-mismatch < eco/metal_fix/rtl.patch
	patch -p1 -d $(METAL_FIX_SOURCE) --fuzz=0 --no-backup-if-mismatch < eco/metal_fix/tb.patch
	$(PYTHON) -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); bench = design["bench"]; \
	  copies = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"], design["inc"] = copies(design["files"]), copies(design["inc"]); \
	  bench["files"], bench["inc"], bench["data"] = copies(bench["files"]), copies(bench["inc"]), copies(bench["data"]); \
	  bench["plusargs"] = [plusargs + " +cases=" + root + "/tests/cases" for plusargs in bench["plusargs"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(METAL_FIX_SOURCE) $@.tmp
	@mv $@.tmp $@

# the testbench in the project's simulator, every run of the design file on the patched RTL
METAL_FIX_SIM = $(SIM) --top $(TOP)_tb --timescale $(METAL_FIX_TIMESCALE) $(SRAM_SIM_MODELS) \
  $(METAL_FIX_SOURCE)/tb/clock_gate_cell.v

metal-fix-bench: $(METAL_FIX_DESIGN)
	@rm -rf $(METAL_FIX_DIR)/bench
	@mkdir -p $(METAL_FIX_DIR)/bench
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(METAL_FIX_DESIGN) | { \
	  failed=0; \
	  while read -r plusargs; do \
	    log=$(METAL_FIX_DIR)/bench/$$(echo "$$plusargs" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g').log; \
	    start=$$(date +%s); \
	    $(METAL_FIX_SIM) $(METAL_FIX_RTL) $(METAL_FIX_BENCH) $$plusargs +period_ns=$(METAL_FIX_PERIOD) < /dev/null > $$log 2>&1; \
	    ( $(call sim_verdict,$$log,[0-9]+ errors,BENCH PASS) ) || failed=$$((failed + 1)); \
	  done; \
	  echo "metal-fix-bench: $$failed runs failed"; \
	  [ $$failed -eq 0 ]; }

# the new run on the base RTL must fail, and its first error must be REFUSED_SEEN's
METAL_FIX_NEW_RUN = +test=refused_seen +case=workload +cases=$(METAL_FIX_CASES)

metal-fix-bench-base: $(METAL_FIX_DESIGN)
	@rm -rf $(METAL_FIX_DIR)/bench-base
	@mkdir -p $(METAL_FIX_DIR)/bench-base
	@log=$(METAL_FIX_DIR)/bench-base/refused_seen.log; \
	start=$$(date +%s); \
	$(METAL_FIX_SIM) $(RTL) $(METAL_FIX_BENCH) $(METAL_FIX_NEW_RUN) +period_ns=$(METAL_FIX_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^([0-9]+ errors|BENCH )' $$log; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	echo "first failure: $${first:-none}"; \
	echo "$$log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if grep -qE '^[0-9]+ errors' $$log && grep -qx 'BENCH FAIL' $$log && echo "$$first" | grep -q 'REFUSED_SEEN'; then \
	  echo "metal-fix-bench-base: the base RTL fails the new run on REFUSED_SEEN, as it must"; \
	else \
	  echo "metal-fix-bench-base: the new run did not fail on REFUSED_SEEN"; tail -20 $$log; exit 1; \
	fi

# four-state check after reset on the patched RTL
metal-fix-xcheck: $(METAL_FIX_DESIGN)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(METAL_FIX_RTL)" XCHECK_DIR=$(METAL_FIX_DIR)/xcheck

# synthesis and the equivalence proof use the base's own recipes, pointed at the patched RTL and the
# revision's folders
METAL_FIX_TOOLS = RTL="$(METAL_FIX_RTL)" SYNTH_DIR=$(METAL_FIX_DIR)/synth STAMPS=$(METAL_FIX_DIR)/stamps

metal-fix-synth: $(METAL_FIX_DESIGN)
	$(MAKE) --no-print-directory $(METAL_FIX_DIR)/synth/$(TOP).v $(METAL_FIX_TOOLS)

# NETLIST names the netlist to prove against the patched RTL, by default the revision's synthesis
METAL_FIX_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(METAL_FIX_DIR)/synth/$(TOP).v)
