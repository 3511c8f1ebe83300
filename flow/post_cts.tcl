# port budgets count from the built tree, so the constraints are read again first
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# leaf clock buffers of the registers at the memory pins join their fence, beside
# their registers; the tree builder places them outside the fences, and their nets
# then ran in through the channel mouths
set block [ord::get_db_block]
set adopted 0
set moved_leaves {}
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
    lappend moved_leaves $driver
    incr adopted
  }
}
utl::info FLW 985 "$adopted leaf clock buffers moved into the memory pin fences"

# a moved leaf lengthens the net above it, which the builder sized for the old place;
# its driver gets the strength of the trunk (route-07: a sg13g2_buf_1 driving
# 300 um to a moved leaf gave 1.32 ns)
set db [ord::get_db]
set upsized 0
foreach leaf $moved_leaves {
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    set parent [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_(1|2|4)$} [[$parent getMaster] getName] -> kind]} {
      continue
    }
    $parent swapMaster [$db findMaster sg13g2_${kind}_8]
    incr upsized
  }
}
utl::info FLW 988 "$upsized drivers of moved leaf clock buffers upsized"
estimate_parasitics -placement

# memory clocks from a higher level of the tree
# each memory takes its clock from the trunk cell whose output leads the registers at
# its pins by the planned margin, through a buffer beside that cell, which keeps the
# trunk's load small, and a second one in the pin fence, which keeps the edge at the
# pin sharp; the builder ignores pin latencies, so this is done by hand
set dbu [$block getDbUnitsPerMicron]
# 1.2 ns at the slow corner (about 0.5 ns at the fast one, where the tree is 0.43
# times as long): the memories' input hold of up to 1.16 ns (slow) and 0.48 ns
# (fast), against a register's clock-to-output, then needs no delay cell, and the
# read path gains the same
set memory_lead 1.2
set lead_window {1.05 1.45}
set tap_reach 2000.0
set tap_cell sg13g2_buf_16
set pin_cell sg13g2_buf_16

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
        lappend trunk [list $inst $output_net $output {*}[centre [$inst getBBox]]]
      }
      lappend next [list $output_net $parity]
    }
  }
  set frontier $next
}
if {[llength $trunk] == 0} {
  utl::error FLW 981 "clk has no tree to take the memory clocks from"
}

# trunk cell nearest to a wanted arrival, 100 um counted as 10 ps, leaving out those tried
proc pick_tap {trunk target pin_x pin_y reach dbu tried} {
  set best ""
  set best_cost 1e9
  foreach cell $trunk {
    lassign $cell inst net output x y
    if {[lsearch -exact $tried [$inst getName]] >= 0} {
      continue
    }
    # the kit's fanout limit of 8 holds for the trunk too
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs([pin_arrival $inst $output] - $target) + $distance * 1e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $inst $net $distance $output]
    }
  }
  return $best
}

proc move_tap {buffer tap dbu} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $tap 1]
  lassign [centre [[lindex $tap 0] getBBox]] x y
  $buffer setLocation [expr {$x + 5 * $dbu}] $y
}

# first pick, with 0.3 ns for the two buffers and 0.3 ns a millimetre of wire
set taps {}
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry name net_name
  set memory [$block findInst $name]
  set pin [$memory findITerm A_CLK]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set group [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  set leaf [mean_leaf $block $name]
  set tap ""
  foreach guess {0.3 0.45 0.6} {
    set tap [pick_tap $trunk [expr {$leaf - $memory_lead - $guess}] $pin_x $pin_y $tap_reach $dbu {}]
    if {$tap ne "" && abs([lindex $tap 2] * 3e-4 + 0.3 - $guess) < 0.15} {
      break
    }
  }
  if {$tap eq ""} {
    utl::error FLW 983 "no trunk cell of clk within $tap_reach um of $name"
  }

  $pin connect [lindex $tap 1]
  set step [expr {[$memory getOrient] in {R0 MY} ? -10.0 : 10.0}]
  insert_buffer -buffer_cell $pin_cell -load_pins [get_pins "$name/A_CLK"] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $step}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  set pin_buffer NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_buffer [$iterm getInst]
    }
  }
  $group addInst $pin_buffer
  lassign [centre [[lindex $tap 0] getBBox]] tap_x tap_y
  insert_buffer -buffer_cell $tap_cell -load_pins [get_pins "[$pin_buffer getName]/A"] \
    -location [list [expr {$tap_x / double($dbu) + 5}] [expr {$tap_y / double($dbu)}]] \
    -buffer_name memory_clock_tap_$index -net_name memory_clock_tap_$index
  set tap_buffer [[[$pin_buffer findITerm A] getNet] getITerms]
  foreach iterm $tap_buffer {
    if {[$iterm isOutputSignal]} {
      set tap_buffer [$iterm getInst]
    }
  }
  dict set taps $name [list $tap_buffer $tap [list [[lindex $tap 0] getName]]]
  incr index
}

# later picks with the delay that each branch was seen to have, until every memory
# lies in the window; the trunk slows where taps are added, so all are timed again,
# and a memory left outside goes back to the best tap that it has had
set seen [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set outside 0
  dict for {name entry} $taps {
    lassign $entry tap_buffer tap tried
    set leaf [mean_leaf $block $name]
    set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
    set lead [expr {$leaf - $arrival}]
    dict lappend seen $name [list [expr {abs($lead - $memory_lead)}] $tap]
    if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
      continue
    }
    incr outside
    if {$round == 6} {
      continue
    }
    set memory [$block findInst $name]
    lassign [centre [[$memory findITerm A_CLK] getBBox]] pin_x pin_y
    set branch [expr {$arrival - [pin_arrival [lindex $tap 0] [lindex $tap 3]]}]
    set better [pick_tap $trunk [expr {$leaf - $memory_lead - $branch}] $pin_x $pin_y $tap_reach $dbu $tried]
    if {$better eq ""} {
      continue
    }
    move_tap $tap_buffer $better $dbu
    lappend tried [[lindex $better 0] getName]
    dict set taps $name [list $tap_buffer $better $tried]
  }
  utl::info FLW 986 "memory clock round $round: $outside memories outside the lead window"
  if {$outside == 0} {
    break
  }
}
if {$outside > 0} {
  dict for {name entry} $taps {
    lassign $entry tap_buffer tap tried
    set best [lindex [lsort -real -index 0 [dict get $seen $name]] 0 1]
    if {$best ne $tap} {
      move_tap $tap_buffer $best $dbu
      dict set taps $name [list $tap_buffer $best $tried]
    }
  }
}

estimate_parasitics -placement
set outside 0
dict for {name entry} $taps {
  lassign $entry tap_buffer tap
  set leaf [mean_leaf $block $name]
  set clock_pin [get_pins "$name/A_CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set lead [expr {$leaf - $arrival}]
  if {$lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1]} {
    incr outside
  }
  utl::info FLW 984 [format "%s clock %.3f ns, %.3f ns ahead of its registers, slew %.3f ns, tap %.0f um away" \
    $name $arrival $lead [get_property $clock_pin slew_max] [lindex $tap 2]]
}
utl::info FLW 987 "$outside memories outside the lead window of $lead_window ns"

repair_timing_helper
source [file join $::env(FLOW_DIR) pin_cells.tcl]
detailed_placement
check_placement
