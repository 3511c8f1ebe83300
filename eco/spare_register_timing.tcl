set source [open $out/spare_register_cells.txt]
lassign [split [gets $source] "\t"] gate master flop_name
close $source
set flop [$block findInst $flop_name]
if {$flop eq "NULL" || $gate ne "refused_seen"} {
  utl::error FLW 1151 "no spare register in $out/spare_register_cells.txt"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1152 "net [$net getName] has no driver"
}

# its clock leaf and reset leaf
set report [open $out/spare_register_timing.txt w]
foreach pin {CLK RESET_B} {
  set net [[$flop findITerm $pin] getNet]
  set driver [[driver_of $net] getInst]
  puts $report [format "%s/%s on %s, driven by %s (%s), %d loads" $flop_name $pin [$net getName] [$driver getName] \
    [[$driver getMaster] getName] [expr {[llength [$net getITerms]] - 1}]]
}

# each path with its slack and the clock's arrival at the launching and the capturing
# register after its edge, read from the report, where the clock tree is written out
# skew is the capturing arrival less the launching one, and net skew adds the clock
# reconvergence pessimism that the check takes back
proc clock_paths {options} {
  with_output_to_variable text {
    report_checks {*}$options -format full_clock -digits 4
  }
  set paths {}
  set path {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set path [dict create start $name arrivals {} edges {}]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict lappend path edges $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+)/CLK \(} $line -> delay time pin]} {
      dict lappend path arrivals $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> pessimism]} {
      dict set path pessimism $pessimism
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set path slack $slack
      lappend paths $path
    }
  }
  return $paths
}

# the worst path of each register met, launching or capturing
proc register_rows {title scene side options key} {
  set rows {}
  set seen {}
  foreach path [clock_paths [concat [list -path_delay $side -scenes $scene -group_path_count 400 \
      -endpoint_path_count 400 -unique_paths_to_endpoint] $options]] {
    set other [dict get $path $key]
    if {[dict exists $seen $other]} {
      continue
    }
    dict set seen $other 1
    set pessimism [expr {[dict exists $path pessimism] ? [dict get $path pessimism] : 0}]
    if {[llength [dict get $path arrivals]] == 2 && [llength [dict get $path edges]] == 2} {
      lassign [dict get $path arrivals] launch capture
      lassign [dict get $path edges] launch_edge capture_edge
      set launch [expr {$launch - $launch_edge}]
      set capture [expr {$capture - $capture_edge}]
      lappend rows [list [dict get $path slack] [format \
        "  %-56s launch %.4f capture %.4f skew %+.4f pessimism %+.4f net %+.4f slack %+.4f" \
        $other $launch $capture [expr {$capture - $launch}] $pessimism [expr {$capture - $launch + $pessimism}] \
        [dict get $path slack]]]
    } else {
      lappend rows [list [dict get $path slack] [format \
        "  %-56s clock latency not counted (a crossing's bound) slack %+.4f" $other [dict get $path slack]]]
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 1153 "no $title paths in scene $scene"
  }
  puts $::report "$title, $scene, [llength $rows] registers, worst first:"
  puts $::report [join [lmap row [lsort -real -index 0 $rows] {lindex $row 1}] "\n"]
}

# the registers that it reads and feeds
set data [get_pins $flop_name/D]
set clock [get_pins $flop_name/CLK]
set reset [get_pins $flop_name/RESET_B]
foreach {scene side} {func_fast min func_slow max} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  register_rows "$check into the register" $scene $side [list -to $data] start
  register_rows "$check from the register" $scene $side [list -from $clock] end
  register_rows "[expr {$side eq "min" ? "removal" : "recovery"}] of its reset" $scene $side [list -to $reset] start
}
close $report

foreach {scene side} {func_fast min func_slow max} {
  report_checks -path_delay $side -scenes $scene -to $data -format full_clock -digits 4 \
    > $out/reports/spare_register_in_$scene.rpt
  report_checks -path_delay $side -scenes $scene -from $clock -format full_clock -digits 4 \
    > $out/reports/spare_register_out_$scene.rpt
  report_checks -path_delay $side -scenes $scene -to $reset -format full_clock -digits 4 \
    > $out/reports/spare_register_reset_$scene.rpt
}
