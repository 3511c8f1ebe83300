foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# setup and hold
foreach {check delay} {setup max hold min} {
  set report $::env(HANDOFF_REPORTS)_$check.rpt
  tee -quiet -file $report [list report_worst_slack -$delay -digits 3]
  tee -quiet -append -file $report [list report_tns -$delay -digits 3]
  tee -quiet -append -file $report [list report_checks -path_delay $delay -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 3]
}

# clocks
set report $::env(HANDOFF_REPORTS)_clocks.rpt
tee -quiet -file $report {report_clock_latency -digits 3}
tee -quiet -append -file $report {report_clock_skew -setup -digits 3}
tee -quiet -append -file $report {report_clock_skew -hold -digits 3}

# constraints as the timer read them, with the port delays resolved
if {[info exists ::env(HANDOFF_WRITTEN_SDC)]} {
  write_sdc $::env(HANDOFF_WRITTEN_SDC)
}
