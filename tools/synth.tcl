lassign $argv netlist reports stages sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology, in place of the wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# cells that the platform bars; the clock gates that the RTL instantiates stay
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# scan flip-flops are swapped in after the floorplan, so synthesis maps to plain ones
set_dont_use {sg13g2_sdf*}

# registers as written, for the equivalence and gate-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top commutation_engine {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
