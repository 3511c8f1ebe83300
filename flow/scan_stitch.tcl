set block [ord::get_db_block]
set core_chains 16
set ring_chain 16

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set input A
    } else {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc flop_on_data {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_sdfrbp} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# units are {x y flops}, placed where their first flop is
proc make_unit {members} {
  set box [[lindex $members 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# serpentine through a band, west to east and back, so that it ends on the west side
proc serpentine {units strips} {
  set by_height [lsort -integer -index 1 $units]
  set order {}
  set count [llength $by_height]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set row [lsort -integer -index 0 [lrange $by_height $first $last]]
    if {$strip % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# chains of nearly equal length in horizontal bands, south to north
proc split_chains {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set taken 0
  set index 0
  foreach unit [lsort -integer -index 1 $units] {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $chains - 1 && $taken >= round(double($total) * ($index + 1) / $chains)} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band
  return $bands
}

# flops and their clock domains, gated clocks counted with their root
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$root ni {clk ring_clk}} {
    utl::error FLW 931 "[$inst getName] is clocked from '$root', which is neither clk nor ring_clk"
  }
  dict set domains [$inst getName] $root
  lappend flops $inst
}

# synchronizers stay whole and in order, first stage ahead of the next, so that
# no first stage drives anything but its own second stage or ends a chain
set grouped {}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)first_stage} $name -> prefix]} {
    continue
  }
  set members [list $inst]
  set current $inst
  while {1} {
    set next [flop_on_data [pin_net $current Q]]
    if {$next eq "NULL" || [string first $prefix [$next getName]] != 0 || [dict exists $grouped [$next getName]]} {
      break
    }
    lappend members $next
    set current $next
  }
  foreach member $members {
    dict set grouped [$member getName] 1
  }
  lappend units [make_unit $members]
}
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL" || [dict exists $grouped [$inst getName]]} {
    continue
  }
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $domains [[$iterm getInst] getName]]
        && [dict get $domains [[$iterm getInst] getName]] ne [dict get $domains [$inst getName]]} {
      utl::warn FLW 932 "[$inst getName] samples another clock domain directly and is chained as an ordinary flop"
    }
  }
}
foreach inst $flops {
  if {![dict exists $grouped [$inst getName]]} {
    lappend units [make_unit [list $inst]]
  }
}

set core_units {}
set ring_units {}
foreach unit $units {
  if {[dict get $domains [[lindex $unit 2 0] getName]] eq "clk"} {
    lappend core_units $unit
  } else {
    lappend ring_units $unit
  }
}

set bands [split_chains $core_units $core_chains]
lappend bands $ring_units

proc connect_chain {index units} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "scan ports of chain $index are missing"
  }
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }

  set previous $input_net
  set length 0
  foreach unit $units {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      set previous [pin_net $flop Q]
      incr length
    }
  }

  # the tie that held the output low goes with its net
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  return $length
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain length "first .. last"]
for {set index 0} {$index <= $ring_chain} {incr index} {
  set band [lindex $bands $index]
  set strips [expr {max(2, 2 * int(round([llength $band] / 400.0)))}]
  set order [serpentine $band $strips]
  set length [connect_chain $index $order]
  set domain [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d  %s .. %s" $index $domain $length \
    [[lindex $order 0 2 0] getName] [[lindex $order end 2 end] getName]]
  utl::info FLW 934 "scan chain $index ($domain): $length flip-flops"
}
close $report

# scan_en tree, at most 8 loads a net as the kit's fanout limit asks
# its last level is built fence by fence: the loads inside a memory's pin fence get
# buffers of their own that join the fence, beside the registers that they feed, so
# that no scan enable net runs into a channel from outside; the levels above are
# placed freely, and the stronger buffers take their longer nets
set scan_enable [[$block findBTerm scan_en] getNet]
set by_group [dict create]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set group [$inst getGroup]
    set key [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict lappend by_group $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}

proc scan_enable_buffer {block master name group} {
  set buffer [odb::dbInst_create $block $master $name]
  # a net named as its driver's instance loses its parasitics in extraction
  set net [odb::dbNet_create $block "${name}_net"]
  set x 0
  set y 0
  foreach load $group {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A] $buffer]
}

set db [ord::get_db]
set buffers 0
set fenced_buffers 0
set loads {}
set index 0
dict for {key members} $by_group {
  if {$key eq ""} {
    lappend loads {*}$members
    continue
  }
  set fence [$block findGroup $key]
  foreach group [cluster_loads $members 8] {
    set made [scan_enable_buffer $block [$db findMaster sg13g2_buf_4] "scan_enable_0_$index" $group]
    $fence addInst [lindex $made 3]
    lappend loads [lrange $made 0 2]
    incr index
    incr buffers
    incr fenced_buffers
  }
}
set level 0
while {[llength $loads] > 8} {
  if {$level > 0 || $index > 0} {
    # the fenced leaves are level 0; the free loads join the first level above them
    incr level
    set index 0
  }
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set next {}
  foreach group [cluster_loads $loads 8] {
    set made [scan_enable_buffer $block $master "scan_enable_${level}_$index" $group]
    lappend next [lrange $made 0 2]
    incr index
    incr buffers
  }
  set loads $next
}

# the port drives one strong buffer at its pin, which drives the top level across the
# die; from the port itself the top level's net reached 1.22 ns (run09)
set root [scan_enable_buffer $block [$db findMaster sg13g2_buf_16] scan_enable_root $loads]
set pin_box [[$block findBTerm scan_en] getBBox]
if {[$pin_box xMax] > 0 || [$pin_box yMax] > 0} {
  [lindex $root 3] setLocation [$pin_box xMin] [$pin_box yMin]
}
[lindex $root 2] connect $scan_enable
incr buffers
utl::info FLW 935 "scan_en tree of $buffers buffers in [expr {$level + 1}] levels, $fenced_buffers of them in the memory pin fences"

# the tree stays out of repair, cells and nets: both modes hold scan_en constant, so
# repair sees no transition on it, and when it was let in it resized the leaves down
# and rebuffered across fences (1,869 pins over 1.2 ns, worst 3.0 ns)
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets [list scan_en scan_enable_*_net]]
