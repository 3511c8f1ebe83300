export DESIGN_NAME = commutation_engine
export DESIGN_NICKNAME = commutation_engine
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# synthesized netlist and its constraints, read from the results folder
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/1_2_yosys.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 0

# memories
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# the kit's memory Liberty gives the output load limit in farads (6.4e-14) where the
# library unit is the picofarad, so repair buffered every output; the flow reads copies
# with 0.064 pF, which flow/flow.mk writes
SRAM_LIBERTY = $(WORK_HOME)/liberty
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIBERTY)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIBERTY)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIBERTY)/$(m)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0

# corners
export CORNERS = slow fast

# floorplan
# core 3768.00 x 2354.94 um (7850 sites, 623 rows), 10.08 and 11.34 um margins for the pins
export DIE_AREA = 0 0 3788.16 2377.62
export CORE_AREA = 10.08 11.34 3778.08 2366.28
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
# keep-out around each memory for its grid straps, also cut from the rows
export MACRO_PLACE_HALO = 5 5
export TIE_SEPARATION = 10

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pin_cells.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pin_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
# repair aims 20% under each transition limit: the extracted routes of signoff-02 read
# up to 0.1 ns more than the flow's estimates on long nets, and the memories' own
# limits (0.6 ns slow, 0.48 typical, 0.38 fast) bind at corners the flow does not repair
export SLEW_MARGIN = 20
# hold repair leaves 0.15 ns: with 0.1 ns, two input-port registers still missed by
# 0.025 ns at sign-off, whose port budget counts from its own mean clock arrival
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

# clock tree
# the kit's fanout limit of 8 binds the leaves too; the flags replace the stock
# variables, so the cluster size is repeated there
# no buffer distance is given: at 150 um the router's tree builder strung repeaters
# across the die behind each clock gate, 35 to 52 levels deep with 4.4 ns of latency
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
