# stuck-at fault simulation of the routed netlist in full-scan capture, over the same faults
# that spare-faults counts
FAULTS_DIR ?= $(CURDIR)/build/faults
FAULT_NETLIST ?= $(FINAL_NETLIST)
FAULT_PATTERNS ?= 1048576
FAULT_SEED ?= 1
FAULT_THREADS ?= 4
FAULT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FAULT_LIBERTY := $(FAULT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
FAULT_MEMORY_LIBERTY := $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(FAULT_LIB_DIR)/$(memory)_slow_1p08V_125C.lib)

FAULT_CONFLICTS ?= 1000000
FAULT_RESET_PATTERNS ?= 64

$(FAULTS_DIR)/fault_sim: flow/fault_sim.cc flow/fault_model.h
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

# the solver is Debian's libcadical-dev
$(FAULTS_DIR)/fault_atpg: flow/fault_atpg.cc flow/fault_model.h
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $< -lcadical

# the test ports are held as in capture, resets inactive, and both clocks pulse once; then the reset
# capture asserts both resets between load and unload, with no clock pulse
.PHONY: fault-coverage
fault-coverage: $(FAULTS_DIR)/fault_sim $(FAULTS_DIR)/fault_atpg
	@test -f $(FAULT_NETLIST) || { echo "fault-coverage: no $(FAULT_NETLIST)"; exit 1; }
	@expected=$$($(PYTHON) flow/spare_faults.py --netlist $(FAULT_NETLIST) --liberty $(FAULT_LIBERTY) | \
	  sed -n 's/^stuck-at faults on cell pins, uncollapsed //p'); \
	[ -n "$$expected" ] || { echo "fault-coverage: spare-faults gave no fault count"; exit 1; }; \
	$(PYTHON) flow/fault_coverage.py --netlist $(FAULT_NETLIST) --liberty $(FAULT_LIBERTY) \
	  $(addprefix --macro-liberty ,$(FAULT_MEMORY_LIBERTY)) --engine $(FAULTS_DIR)/fault_sim \
	  --work $(FAULTS_DIR) --report $(FAULTS_DIR)/fault_coverage.txt \
	  --hold test_mode=1 --hold scan_en=0 --hold rst_n=1 --hold ring_rst_n=1 --clock clk --clock ring_clk \
	  --scan-enable scan_en --scan-in scan_in --scan-out scan_out \
	  --patterns $(FAULT_PATTERNS) --seed $(FAULT_SEED) --threads $(FAULT_THREADS) --expect-faults $$expected \
	  --atpg $(FAULTS_DIR)/fault_atpg --atpg-conflicts $(FAULT_CONFLICTS) \
	  --reset rst_n=0 --reset ring_rst_n=0 --reset-patterns $(FAULT_RESET_PATTERNS)

# the simulator and the test generation against exhaustive references on small netlists, and their errors
.PHONY: fault-coverage-test
fault-coverage-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_fault_coverage.py flow/test_fault_atpg.py flow/test_fault_reset.py
