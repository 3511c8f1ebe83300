GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr

# the commands that make preflight looks for
TOOL_COMMANDS = $(GATESYN) $(EQCHECK) $(LAYPNR) $(POPPY)

# the flow runs laypnr in place of OpenROAD
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))
export OPENROAD_EXE

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(EQCHECK) --version; $(LAYPNR) --version)

# lint
LINT_DIR := $(SYNTH_DIR)/lint

.PHONY: rtl-lint
rtl-lint: $(RTL)
	@mkdir -p $(LINT_DIR)
	@printf 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n' > $(LINT_DIR)/cells.v
	$(GATESYN) lint --top $(TOP) --rules chip --portable --empty-blackboxes --gate sg13g2_slgcp_1 \
	  --ours $(LINT_DIR)/cells.v \
	  --ours $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  --ours $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  --ours $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(RTL)

# synthesis
# $(1) folder, $(2) sources; the netlist is FOLDER/$(TOP).v
SYNTH_THREADS ?= 8

define synthesize
	@rm -rf $(1)/stages $(1)/reports $(1)/$(TOP).v
	@mkdir -p $(1)/stages $(1)/reports
	@echo "synthesis of $(TOP) into $(1)"
	@SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(1)/$(TOP).v $(1)/reports $(1)/stages constraints/func.sdc $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)' $(1)/synth.log || true
	@$(PYTHON) tools/synth_summary.py $(1)/reports $(1)/synth.log | tee $(1)/summary.txt
endef

$(STAMPS)/synth.sha256: STAMP_FILES = $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
$(STAMPS)/synth.sha256: STAMP_TEXT = $(TOOL_VERSIONS)

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL))

# each lane count is built from a copy of the RTL whose top has that default
# $(1) lane count
define lane_build
$(STAMPS)/synth-lanes$(1).sha256: STAMP_FILES = $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
$(STAMPS)/synth-lanes$(1).sha256: STAMP_TEXT = $(TOOL_VERSIONS)

$(SYNTH_DIR)/lanes$(1)/$(TOP).v: $(STAMPS)/synth-lanes$(1).sha256
	@rm -rf $(SYNTH_DIR)/lanes$(1)/rtl
	@mkdir -p $(SYNTH_DIR)/lanes$(1)/rtl
	@cp $(RTL) $(SYNTH_DIR)/lanes$(1)/rtl/
	@sed -i -E 's/parameter int LANES = [0-9]+/parameter int LANES = $(1)/' $(SYNTH_DIR)/lanes$(1)/rtl/$(TOP).sv
	@grep -q 'parameter int LANES = $(1)$$$$' $(SYNTH_DIR)/lanes$(1)/rtl/$(TOP).sv || { echo "no LANES default in $(TOP).sv"; exit 1; }
	$$(call synthesize,$(SYNTH_DIR)/lanes$(1),$(addprefix $(SYNTH_DIR)/lanes$(1)/rtl/,$(notdir $(RTL))))

.PHONY: synth-lanes$(1)
synth-lanes$(1): $(SYNTH_DIR)/lanes$(1)/$(TOP).v
endef

$(foreach lanes,8 16,$(eval $(call lane_build,$(lanes))))

# equivalence
# eqcheck refuses paths through the build link, so it works in the real folder
EQCHECK_DIR = $(realpath build)/synth/eqcheck
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NAME = $(basename $(notdir $(NETLIST)))
EQCHECK_THREADS ?= 4
REFERENCE_DIR := $(SYNTH_DIR)/reference

$(STAMPS)/reference.sha256: STAMP_FILES = $(RTL) tools/tools.mk
$(STAMPS)/reference.sha256: STAMP_TEXT = $(TOOL_VERSIONS)

$(REFERENCE_DIR)/$(TOP).v: $(STAMPS)/reference.sha256
	@mkdir -p $(REFERENCE_DIR)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) -o $@ --findings $@.findings $(RTL)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  -o $(REFERENCE_DIR)/$(TOP)_without_scan.v --findings $(REFERENCE_DIR)/$(TOP)_without_scan.v.findings $(RTL)

# a netlist with scan flip-flops has its chains stitched, so scan_out leaves both designs
.PHONY: eqcheck
eqcheck: $(REFERENCE_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).v $(NETLIST)
	@test -n "$(realpath build)" || { echo "eqcheck: no build folder"; exit 1; }
	@work=$(EQCHECK_DIR)/$(EQCHECK_NAME); \
	if grep -q 'sg13g2_sdf' $(NETLIST); then reference=$(REFERENCE_DIR)/$(TOP)_without_scan.v; else reference=$(REFERENCE_DIR)/$(TOP).v; fi; \
	digest=$$( { cat $(NETLIST) $$reference $(SYNTH_DIR)/stages/hints.lec tools/eqcheck.yaml.in tools/tools.mk; \
	  echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$digest" = "$$(cat $$work/proved 2>/dev/null)" ]; then echo "eqcheck: $(NETLIST) already proved"; exit 0; fi; \
	rm -rf $$work && mkdir -p $$work/in && \
	cp $$reference $$work/in/reference.v && cp $$reference.boxes $$work/in/reference.v.boxes && \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages && \
	if [ $$reference = $(REFERENCE_DIR)/$(TOP).v ]; then cp $(NETLIST) $$work/in/netlist.v; \
	else $(PYTHON) tools/remove_outputs.py $(NETLIST) $$work/in/netlist.v $(TOP) scan_out || exit 1; fi; \
	liberty=$$(printf "'%s', " $(SLOW_LIBERTY)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" tools/eqcheck.yaml.in > $$work/job.yaml; \
	echo "eqcheck: $(NETLIST) against the RTL in $$work"; \
	start=$$(date +%s); \
	(cd $$work && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	grep -h 'Verdict' $$work/eqcheck.out || tail -5 $$work/eqcheck.out; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo $$digest > $$work/proved; fi; \
	exit $$status

# netlist of the placed design, from its DEF
PLACED_NETLIST := $(SYNTH_DIR)/placed/$(TOP).v

$(STAMPS)/placed-netlist.sha256: STAMP_FILES = $(PLACED_DEF) tools/tools.mk
$(STAMPS)/placed-netlist.sha256: STAMP_TEXT = $(TOOL_VERSIONS)

$(PLACED_NETLIST): $(STAMPS)/placed-netlist.sha256
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'read_lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
	  'read_lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
	  'read_lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef' \
	  'read_lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef' \
	  'read_def $(PLACED_DEF)' \
	  'write_verilog $@.tmp' > $(@D)/write_netlist.tcl
	$(LAYPNR) -no_init -no_splash -threads 4 -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@mv $@.tmp $@

# simulation
POPPY ?= poppy
SIM_THREADS := 4
SIM = timeout 600 $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_SIM_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(1) log, $(2) start of the bench's summary lines, $(3) its passing line
# only exit 0 with the passing line passes, so a run cut short fails
define sim_verdict
	status=$$?; \
	grep -E '^(ERROR|$(2)|$(3))' $(1) | head -40; \
	grep -qE '^$(2)' $(1) || tail -20 $(1); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx '$(3)' $(1)
endef

# four states from power-up through both resets, on the RTL
XCHECK_DIR := build/xcheck
XCHECK_RTL ?= $(RTL)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/xcheck.log
	@start=$$(date +%s); \
	$(SIM) --top xcheck_tb --timescale 1ns/1ps $(XCHECK_RTL) $(SRAM_SIM_MODELS) tb/clock_gate_cell.v tb/xcheck_tb.sv \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; \
	$(call sim_verdict,$(XCHECK_DIR)/xcheck.log,xcheck:,XCHECK PASS)

# scan shift through every chain of the stitched netlist, with the kit's cell models and no timing
SCAN_DIR := build/scan_flush
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS := 17

.PHONY: scan-flush
scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_flush.log
	$(PYTHON) tb/scan_chains.py --netlist $(SCAN_NETLIST) --top $(TOP) --chains $(SCAN_CHAINS) \
	  --models $(CELL_MODELS)/sg13g2_stdcell.v $(filter-out %behavioral_bm_bist.v,$(SRAM_SIM_MODELS)) \
	  --output $(SCAN_DIR)/scan_chains.svh
	@start=$$(date +%s); \
	$(SIM) --top scan_flush_tb -nospecify -I$(SCAN_DIR) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(SRAM_SIM_MODELS) $(SCAN_NETLIST) tb/scan_flush_tb.sv > $(SCAN_DIR)/scan_flush.log 2>&1; \
	$(call sim_verdict,$(SCAN_DIR)/scan_flush.log,scan_flush:,SCAN FLUSH PASS)

# equivalence of the flow's last netlist and of the extended-life revision's netlist
.PHONY: equivalence-flow equivalence-eco
equivalence-flow:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(FLOW_NETLIST)

equivalence-eco: eco
	$(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_DIR)/6_final.v EQCHECK_NAME=eco

# the metal-fix revision against its patched RTL (eco/metal_fix.mk), by default its own synthesis
.PHONY: metal-fix-equivalence
metal-fix-equivalence: metal-fix-synth
	$(MAKE) --no-print-directory eqcheck $(METAL_FIX_TOOLS) EQCHECK_DIR=$(realpath build)/metal_fix/eqcheck \
	  NETLIST=$(METAL_FIX_NETLIST)

# the extended-life metal-fix revision's routed netlist against the same patched RTL
extended-metal-fix-equivalence-eco: extended-metal-fix-eco
	$(MAKE) --no-print-directory metal-fix-equivalence NETLIST=$(EXT_METAL_FIX_ECO_DIR)/6_final.v \
	  EQCHECK_NAME=extended_metal_fix

# the spare-register trial's routed netlist against its patched RTL (eco/spare_register.mk)
.PHONY: spare-register-equivalence
spare-register-equivalence: spare-register-synth spare-register-eco
	$(MAKE) --no-print-directory eqcheck $(SPARE_REGISTER_TOOLS) EQCHECK_DIR=$(realpath build)/spare_register/eqcheck \
	  NETLIST=$(SPARE_REGISTER_ECO_DIR)/6_final.v
