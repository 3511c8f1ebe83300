# port budgets count from the built tree, so the constraints are read again first
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# leaf clock buffers of the registers at the memory pins join their fence, beside
# their registers; the tree builder places them outside the fences, and their nets
# then ran in through the channel mouths
set block [ord::get_db_block]
set adopted 0
foreach group [$block getGroups] {
  if {![string match pins_* [$group getName]]} {
    continue
  }
  set drivers {}
  foreach inst [$group getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $iterm
      }
    }
  }
  dict for {name output} $drivers {
    set driver [$output getInst]
    if {[$driver getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    set sinks 0
    set outside 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[[$iterm getInst] getGroup] ne $group} {
        set outside 1
        break
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$outside || $sinks == 0} {
      continue
    }
    $group addInst $driver
    $driver setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    incr adopted
  }
}
utl::info FLW 985 "$adopted leaf clock buffers moved into the memory pin fences"
estimate_parasitics -placement

# memory clocks from a higher level of the tree
# each memory takes its clock through a buffer of its own from the trunk cell whose
# output leads the registers at its pins by the planned margin; the builder ignores
# pin latencies, so this is done by hand
set dbu [$block getDbUnitsPerMicron]
set memory_lead 0.7
set tap_delay $::env(MEMORY_TAP_DELAY)
set tap_reach 1000.0
set tap_cell sg13g2_buf_16

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# mean clock arrival at the registers in a memory's pin fence
proc mean_leaf {block name} {
  set group [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  set arrivals {}
  foreach inst [$group getInsts] {
    if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
      lappend arrivals [pin_arrival $inst CLK]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 982 "$name has no registers at its pins to time its clock against"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trunk cells of clk, ahead of the clock gates, that pass the clock uninverted
set trunk {}
set frontier [list [list [$block findNet clk] 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [expr {$kind eq "buf" ? "X" : "Y"}]
      set parity [expr {$kind eq "inv" ? !$inverted : $inverted}]
      set output_net [[$inst findITerm $output] getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      if {!$parity} {
        lappend trunk [list $inst $output_net [pin_arrival $inst $output] {*}[centre [$inst getBBox]]]
      }
      lappend next [list $output_net $parity]
    }
  }
  set frontier $next
}
if {[llength $trunk] == 0} {
  utl::error FLW 981 "clk has no tree to take the memory clocks from"
}

# nearest trunk cell at about the target, 100 um counted as 20 ps
proc nearest_tap {trunk target pin_x pin_y reach dbu} {
  set best ""
  set best_cost 1e9
  foreach cell $trunk {
    lassign $cell inst net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $target) + $distance * 2e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list {*}$cell $distance]
    }
  }
  return $best
}

set index 0
set taps {}
foreach entry $::memory_clock_pins {
  lassign $entry name net_name
  set memory [$block findInst $name]
  set pin [$memory findITerm A_CLK]
  lassign [centre [$pin getBBox]] pin_x pin_y

  set group [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  set leaf [mean_leaf $block $name]
  set tap [nearest_tap $trunk [expr {$leaf - $memory_lead - $tap_delay}] $pin_x $pin_y $tap_reach $dbu]
  if {$tap eq ""} {
    utl::error FLW 983 "no trunk cell of clk within $tap_reach um of $name"
  }

  # the buffer stands in the pin fence in front of the clock pin, so that its short
  # output keeps the edge sharp and the long wire is on its input
  $pin connect [lindex $tap 1]
  set step [expr {[$memory getOrient] in {R0 MY} ? -10.0 : 10.0}]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $step}]]
  insert_buffer -buffer_cell $tap_cell -load_pins [get_pins "$name/A_CLK"] -location $location \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  set buffer NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $group addInst $buffer
  dict set taps $name [list $leaf $buffer $tap $pin_x $pin_y]
  incr index
}

# a second pick with the delay that each memory's buffer and wire were seen to have
estimate_parasitics -placement
dict for {name tap_entry} $taps {
  lassign $tap_entry leaf buffer tap pin_x pin_y
  set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
  if {abs($leaf - $arrival - $memory_lead) < 0.05} {
    continue
  }
  set delay [expr {$arrival - [lindex $tap 2]}]
  set better [nearest_tap $trunk [expr {$leaf - $memory_lead - $delay}] $pin_x $pin_y $tap_reach $dbu]
  if {$better eq "" || [lindex $better 1] eq [lindex $tap 1]} {
    continue
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $better 1]
  dict set taps $name [list $leaf $buffer $better $pin_x $pin_y]
}

estimate_parasitics -placement
dict for {name tap_entry} $taps {
  lassign $tap_entry leaf buffer tap
  set leaf [mean_leaf $block $name]
  set clock_pin [get_pins "$name/A_CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  utl::info FLW 984 [format "%s clock %.3f ns, %.3f ns ahead of its registers, slew %.3f ns, tap %.0f um away" \
    $name $arrival [expr {$leaf - $arrival}] [get_property $clock_pin slew_max] [lindex $tap 5]]
}

repair_timing_helper
source [file join $::env(FLOW_DIR) pin_cells.tcl]
detailed_placement
check_placement
