# figures of a routed run at one corner, for the runs table
# env: RUN_DB, RUN_CORNER (slow or fast), LIBERTY (files), RCX_RULES, SDC, FIGURES
read_db $::env(RUN_DB)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# sign-off's own parasitics of the corner where given, else the flow's extraction at nominal
if {[info exists ::env(RUN_SPEF)] && $::env(RUN_SPEF) ne ""} {
  read_spef $::env(RUN_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(FIGURES)].spef
  write_spef $spef
  read_spef $spef
}
set_propagated_clock [all_clocks]

set out [open $::env(FIGURES) w]
puts $out "corner $::env(RUN_CORNER)"
set summary [file rootname $::env(FIGURES)].slack.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
set file [open $summary]
set text [read $file]
close $file
foreach {key pattern} {setup_wns {worst slack max (\S+)} setup_tns {tns max (\S+)} hold_wns {worst slack min (\S+)}} {
  if {![regexp $pattern $text -> value]} {
    error "no $key in $summary"
  }
  puts $out "$key $value"
}

# hold endpoints within 20 ps of their limit
set near 0
foreach path [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 100000 -endpoint_path_count 1] {
  incr near
}
puts $out "hold_within_20ps $near"

# nets above 0.8 ns of transition, the test pins' fanout too, which sign-off counts
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 0.8 [current_design]
set report [file rootname $::env(FIGURES)].slew.rpt
report_check_types -max_slew -violators > $report
set nets {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "unknown pin $pin_name in $report"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
close $file
puts $out "nets_over_0p8ns [dict size $nets]"

# cells, without fill, taps and decaps, and the hold cells among them
set block [ord::get_db_block]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {fill|decap|tap} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $out "cells $cells"
puts $out "cell_area_mm2 [format %.3f [expr {$area / 1e6}]]"
puts $out "hold_cells $hold_cells"
puts $out "hold_area_pct [format %.2f [expr {100.0 * $hold_area / $area}]]"
close $out
