set out $::env(METAL_FIX_ECO_DIR)
set_thread_count $::env(METAL_FIX_THREADS)

set slow_libs $::env(METAL_FIX_SLOW_LIBS)
set fast_libs $::env(METAL_FIX_FAST_LIBS)
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
foreach lef $::env(METAL_FIX_LEFS) {
  read_lef $lef
}
read_def $out/6_final.def
set block [ord::get_db_block]
set source [open $out/dont_touch.txt]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(net|instance) (.+)$} $line -> kind name]} {
    continue
  }
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    utl::error FLW 1058 "no $kind $name for its dont_touch"
  }
  $object setDoNotTouch 1
}
close $source
write_db $out/6_final.odb

# fill, antenna and other cells without logic stay out of the netlist, as in the base's
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
        || [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

set antennas [check_antennas -report_file $out/antennas.rpt]

# parasitics from OpenROAD's extractor, as in the extended-life revision, with the
# capacitance 12% above nominal for the slow corner and 12% below for the fast one
set ::env(ECO_LEFS) $::env(METAL_FIX_LEFS)
set ::env(ECO_EXTRACT_DEF) $out/6_final.def
set ::env(ECO_EXTRACT_SPEF) $out/6_final.spef
file delete $out/6_final.spef
exec $::env(METAL_FIX_EXTRACTOR) -no_init -no_splash -threads $::env(METAL_FIX_THREADS) -exit \
  $::env(METAL_FIX_EXTRACT_TCL) >& $out/extract.log
if {![file exists $out/6_final.spef]} {
  utl::error FLW 1051 "no parasitics from the extraction, see $out/extract.log"
}

# modes and corners
# the rules scene has the test pins free and serves only the transition check
set ::clock_tree_built 1
set scenes {func_slow slow func_fast fast shift_slow slow shift_fast fast rules_slow slow}
foreach {scene corner} $scenes {
  regexp {^(.*)_} $scene -> mode
  set_mode $mode
  define_scene $scene -mode $mode -liberty [set ${corner}_libs]
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $out/6_final.spef]
  set target [open $out/parasitics_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $target "*C_UNIT $scale PF"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  foreach {scene other} $scenes {
    if {$other eq $corner} {
      read_spef -corner $scene $out/parasitics_$corner.spef
    }
  }
  file delete $out/parasitics_$corner.spef
}
read_sdc -mode func $::env(METAL_FIX_SDC_DIR)/func.sdc
read_sdc -mode shift $::env(METAL_FIX_SDC_DIR)/shift.sdc
read_sdc -mode rules $::env(METAL_FIX_SDC_DIR)/func.sdc
set_mode rules
unset_case_analysis [get_ports {scan_en test_mode}]
set_mode func
set timed_scenes {func_slow func_fast shift_slow shift_fast}

proc worst_slack {side scene {through ""}} {
  set options [list -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end \
    -digits 4]
  if {$through ne ""} {
    lappend options -through $through
  }
  with_output_to_variable text {report_checks {*}$options}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1052 "no $side path in scene $scene [expr {$through eq "" ? "" : "through the patch"}]"
  }
  return $worst
}

# pins over the transition limit, with their slew and limit
proc slew_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_count 100000 -scenes rules_slow -digits 4
  }
  set found {}
  set checked 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack state]} {
      incr checked
      if {$state eq "VIOLATED"} {
        lappend found [list $pin $slew $limit]
      }
    }
  }
  if {$checked == 0} {
    utl::error FLW 1053 "no transition checks in the report"
  }
  return $found
}

# figures of the whole layout, then of the paths through the new nets
set misses {}
set summary [open $out/metal_fix_timing.txt w]
# the nets of the patch, by default the metal-fix revision's new nets
set patch_nets [expr {[info exists ::env(METAL_FIX_PATCH_NETS)] ? $::env(METAL_FIX_PATCH_NETS) : "metal_fix_*"}]
set patch [get_nets $patch_nets]
foreach scene $timed_scenes {
  set setup [worst_slack max $scene]
  set hold [worst_slack min $scene]
  set line [format "%s: setup %s hold %s, through the patch setup %s hold %s" $scene $setup $hold \
    [worst_slack max $scene $patch] [worst_slack min $scene $patch]]
  puts $summary $line
  utl::info FLW 1054 $line
  if {$setup < 0 || $hold < 0} {
    lappend misses "$scene: worst setup slack $setup ns, hold $hold ns"
  }
}
set over [slew_violations]
foreach row [lrange $over 0 9] {
  lappend misses "[lindex $row 0]: transition [lindex $row 1] ns over [lindex $row 2] ns"
}
with_output_to_variable text {
  report_check_types -max_capacitance -violators -scenes rules_slow -digits 4
}
set loaded 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit load]} {
    incr loaded
    lappend misses "$pin: load $load pF over $limit pF"
  }
}
# every new or rerouted net against its own transition limit, with its routed length
set source [open $out/changed_nets.txt]
set changed [split [string trim [read $source]] "\n"]
close $source
set worst_new 0
set worst_rerouted 0
set table [open $out/metal_fix_nets.txt w]
puts $table "net\tkind\tlength_um\ttransition_ns\tlimit_ns"
foreach name $changed {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    utl::error FLW 1059 "changed net $name is not in the revision"
  }
  set net [sta::db_net_to_sta $db_net]
  with_output_to_variable text {
    report_check_types -max_slew -scenes rules_slow -net $net -max_count 100 -digits 4
  }
  set rows 0
  set worst 0
  set worst_limit ""
  set violated 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack state]} {
      incr rows
      set violated [expr {$violated || $state eq "VIOLATED"}]
      if {$slew >= $worst} {
        set worst $slew
        set worst_limit $limit
      }
    }
  }
  if {$rows == 0} {
    utl::error FLW 1056 "no transition checks on $name"
  }
  set kind [expr {[string match metal_fix_* $name] ? "new" : "rerouted"}]
  if {$kind eq "new"} {
    set worst_new [expr {max($worst_new, $worst)}]
  } else {
    set worst_rerouted [expr {max($worst_rerouted, $worst)}]
  }
  set wire [$db_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $table [format "%s\t%s\t%.1f\t%.4f\t%s" $name $kind $length $worst $worst_limit]
  if {$violated} {
    lappend misses "$name: $kind net, transition $worst ns over $worst_limit ns"
  }
}
close $table
set line [format "%d pins over the transition limit, %d over the load limit, worst transition on the new nets %.3f ns, on the rerouted nets %.3f ns" \
  [llength $over] $loaded $worst_new $worst_rerouted]
puts $summary $line
utl::info FLW 1055 $line
puts $summary "$antennas antenna violations"
if {$antennas > 0} {
  lappend misses "$antennas antenna violations, see $out/antennas.rpt"
}

# the router's report from the routing session lists each violation that it left
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  utl::error FLW 1057 "unread router report $out/route_drc.rpt"
}
puts $summary "$violations router violations"
if {$violations > 0} {
  lappend misses "$violations router violations, see $out/route_drc.rpt"
}
close $summary
set record [open $out/metal_fix_misses.txt w]
foreach miss $misses {
  puts $record $miss
}
close $record

file mkdir $out/reports
foreach scene $timed_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    > $out/reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    > $out/reports/hold_$scene.rpt
  report_checks -path_delay min_max -scenes $scene -through $patch -group_path_count 5 \
    -fields {slew cap fanout input_pins} > $out/reports/patch_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes rules_slow \
  > $out/reports/design_rules.rpt

# further reports of a trial that reuses this session
if {[info exists ::env(METAL_FIX_FINAL_REPORTS)]} {
  source $::env(METAL_FIX_FINAL_REPORTS)
}
