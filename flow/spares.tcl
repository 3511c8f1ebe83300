set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# rows by index from the core's bottom edge, each a list of {x_min x_max orientation}
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  dict lappend ::spare_rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# islands stay out of the soft blockages, which keep the wiring corridors and the
# passages beside the store free of logic
set ::spare_taken [dict create]
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set index [expr {([$box yMin] - $core_y) / $row_height}]} \
      {$core_y + $index * $row_height < [$box yMax]} {incr index} {
    dict lappend ::spare_taken $index [list [$box xMin] [$box xMax]]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend ::spare_taken [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# memory pin fences; an island inside one joins its group
set ::spare_fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc spare_row_free {index x_min x_max} {
  if {![dict exists $::spare_rows $index]} {
    return ""
  }
  set orientation ""
  foreach segment [dict get $::spare_rows $index] {
    if {[lindex $segment 0] <= $x_min && [lindex $segment 1] >= $x_max} {
      set orientation [lindex $segment 2]
    }
  }
  if {$orientation eq "" || ![dict exists $::spare_taken $index]} {
    return $orientation
  }
  foreach span [dict get $::spare_taken $index] {
    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
      return ""
    }
  }
  return $orientation
}

# the fence that holds the box whole, NULL for none, "" for a box across a fence edge
proc spare_fence {x_min y_min x_max y_max} {
  foreach fence $::spare_fences {
    lassign $fence fx_min fy_min fx_max fy_max group
    if {$fx_min >= $x_max || $fx_max <= $x_min || $fy_min >= $y_max || $fy_max <= $y_min} {
      continue
    }
    if {$fx_min <= $x_min && $fx_max >= $x_max && $fy_min <= $y_min && $fy_max >= $y_max} {
      return $group
    }
    return ""
  }
  return NULL
}

# lower left corner {x row orientations fence} of a free place for an island of
# ROWS rows of WIDTH, nearest to the centre (x, y) within REACH, or "" if none
proc spare_spot {x y width rows reach core_x core_y site_width row_height} {
  set candidates {}
  set row_reach [expr {int($reach / $row_height) + 1}]
  set site_reach [expr {int($reach / $site_width) + 1}]
  set centre_row [expr {int(round(double($y - $core_y) / $row_height - $rows / 2.0))}]
  set centre_site [expr {int(round(double($x - $core_x - $width / 2) / $site_width))}]
  for {set row [expr {$centre_row - $row_reach}]} {$row <= $centre_row + $row_reach} {incr row} {
    set dy [expr {($row - $centre_row) * $row_height}]
    for {set site [expr {$centre_site - $site_reach}]} {$site <= $centre_site + $site_reach} {incr site 5} {
      set dx [expr {($site - $centre_site) * $site_width}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $row $site]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row site
    set x_min [expr {$core_x + $site * $site_width}]
    set x_max [expr {$x_min + $width}]
    set orientations {}
    for {set index $row} {$index < $row + $rows} {incr index} {
      set orientation [spare_row_free $index $x_min $x_max]
      if {$orientation eq ""} {
        break
      }
      lappend orientations $orientation
    }
    if {[llength $orientations] < $rows} {
      continue
    }
    set fence [spare_fence $x_min [expr {$core_y + $row * $row_height}] $x_max \
      [expr {$core_y + ($row + $rows) * $row_height}]]
    if {$fence ne ""} {
      return [list $x_min $row $orientations $fence]
    }
  }
  return ""
}

# island mix
# every island can take a small change to control logic, and each has a scan
# flip-flop of the design's own type; those beside the register bank, the ring
# node, the ports and the scheduler add wide gates and a second flip-flop, and the
# register bank's and ring node's a second set of wide gates for status decodes
set grid_cells {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_2}
set control_cells [concat $grid_cells {sg13g2_sdfrbpq_1 sg13g2_nand4_1 sg13g2_nor4_1
  sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_inv_1}]
set register_cells [concat $control_cells {sg13g2_nand4_1 sg13g2_nor4_1}]
set tie_loads 8

proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# cells of an island with its ties, in rows of nearly equal width
proc spare_layout {masters tie_loads} {
  set db [ord::get_db]
  set low 0
  set high 0
  foreach name $masters {
    foreach mterm [[$db findMaster $name] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        RESET_B {incr high}
        CLK - SCD - SCE {}
        default {incr low}
      }
    }
  }
  set cells $masters
  for {set i 0} {$i < ($low + $tie_loads - 1) / $tie_loads} {incr i} {
    lappend cells sg13g2_tielo
  }
  for {set i 0} {$i < ($high + $tie_loads - 1) / $tie_loads} {incr i} {
    lappend cells sg13g2_tiehi
  }
  set total 0
  foreach name $cells {
    incr total [[$db findMaster $name] getWidth]
  }
  set rows [expr {max(2, int(ceil($total / (24.0 * [[ord::get_db_block] getDbUnitsPerMicron]))))}]
  set widths [lrepeat $rows 0]
  set placed [lrepeat $rows {}]
  set sized {}
  foreach name $cells {
    lappend sized [list [[$db findMaster $name] getWidth] $name]
  }
  foreach item [lsort -integer -decreasing -index 0 $sized] {
    lassign $item width name
    set shortest 0
    for {set row 1} {$row < $rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset widths $shortest [expr {[lindex $widths $shortest] + $width}]
    lset placed $shortest [concat [lindex $placed $shortest] [list $name]]
  }
  return [list [tcl::mathfunc::max {*}$widths] $placed]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 941 "clk or scan_en has no net for the spare flip-flops"
}

set ::spare_islands {}
set ::spare_list {}
# x and y are the island's centre, and beside the unit that it serves
proc spare_island {name beside x y masters reach} {
  upvar 1 block block db db core_x core_x core_y core_y site_width site_width row_height row_height \
    tie_loads tie_loads clock_net clock_net scan_enable scan_enable
  lassign [spare_layout $masters $tie_loads] width layout
  set rows [llength $layout]
  set spot [spare_spot $x $y $width $rows $reach $core_x $core_y $site_width $row_height]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot x_min first_row orientations fence
  set counts [dict create]
  set cells {}
  for {set row 0} {$row < $rows} {incr row} {
    set index [expr {$first_row + $row}]
    set cell_x $x_min
    foreach master [lindex $layout $row] {
      set kind [spare_kind $master]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master] \
        "spare_${name}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient [lindex $orientations $row]
      $inst setLocation $cell_x [expr {$core_y + $index * $row_height}]
      $inst setPlacementStatus FIRM
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      lappend cells $inst
      incr cell_x [[$inst getMaster] getWidth]
    }
    dict lappend ::spare_taken $index [list $x_min [expr {$x_min + $width}]]
  }

  # inputs low, resets high, at most TIE_LOADS a tie
  set ties {tielo {} tiehi {}}
  set loads {tielo {} tiehi {}}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      dict lappend ties [spare_kind $master] $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK {$iterm connect $clock_net}
        SCE {$iterm connect $scan_enable}
        SCD {}
        RESET_B {dict lappend loads tiehi $iterm}
        default {dict lappend loads tielo $iterm}
      }
    }
  }
  set nets {}
  foreach {kind pin level} {tielo L_LO low tiehi L_HI high} {
    set index 0
    foreach tie [dict get $ties $kind] {
      set net [odb::dbNet_create $block "spare_${name}_${level}_$index"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange [dict get $loads $kind] [expr {$index * $tie_loads}] \
          [expr {($index + 1) * $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend nets $net
      incr index
    }
  }

  # dont_touch once wired, which it forbids afterwards; the flip-flops stay free, since
  # the clock tree builder stops at a dont_touch sink
  foreach inst $cells {
    if {![regexp {sdfrbp} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set nets [lmap net $nets {$net getName}]

  set centre_x [expr {$x_min + $width / 2}]
  set centre_y [expr {$core_y + $first_row * $row_height + $rows * $row_height / 2}]
  lappend ::spare_islands [list $name $beside $centre_x $centre_y [llength $cells] \
    [expr {$fence eq "NULL" ? "-" : [$fence getName]}] $nets]
  foreach inst $cells {
    lappend ::spare_list $inst
  }
  return 1
}

# centres of SPLIT groups of points {x y}, split along their longer side
proc spare_centres {points split} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  set count [llength $sorted]
  for {set part 0} {$part < $split} {incr part} {
    set members [lrange $sorted [expr {$part * $count / $split}] [expr {($part + 1) * $count / $split - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    lappend centres $middle
  }
  return $centres
}

# islands beside the control units, at the middle of their flip-flops, and beside
# the ports, above the middle of their pins
set reach [expr {150 * $dbu}]
set unit_islands {
  register_bank u_register_bank 2 register_cells
  ring_node u_ring_node 1 register_cells
  tile_scheduler u_tile_scheduler 2 control_cells
  mover_port u_mover_port 1 control_cells
}
set unit_points [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || ![regexp {^(u_[a-z_]+)} $name -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend unit_points $unit [list $x $y]
}
foreach {island unit split mix} $unit_islands {
  if {![dict exists $unit_points $unit]} {
    utl::error FLW 942 "no flip-flops of $unit to place its spare cells beside"
  }
  set index 0
  foreach centre [spare_centres [dict get $unit_points $unit] $split] {
    if {![spare_island ${island}_$index $unit {*}$centre [set $mix] $reach]} {
      utl::error FLW 943 "no room for the spare island beside $unit"
    }
    incr index
  }
}
set port_islands {
  mover_pins {mover_*} 1
  setpoint_pins {setpoint_*} 3
}
foreach {island pattern split} $port_islands {
  set points {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$core_y + 6 * $row_height}]]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 944 "no ports $pattern to place spare cells beside"
  }
  set index 0
  foreach centre [spare_centres $points $split] {
    if {![spare_island ${island}_$index $pattern {*}$centre $control_cells $reach]} {
      utl::error FLW 945 "no room for the spare island beside the ports $pattern"
    }
    incr index
  }
}

# the lattice
# a hexagonal lattice of pitch p covers the plane within p / sqrt(3); at 250 um that is
# 144 um, and its phase was chosen so that the fewest islands are added below
set pitch [expr {250 * $dbu}]
set lattice_rows [expr {$pitch * sqrt(3) / 2}]
set lattice_x [expr {125 * $dbu}]
set lattice_y [expr {112 * $dbu}]
set snap [expr {130 * $dbu}]
set spacing [expr {120 * $dbu}]
set index 0
set line 0
for {set y [expr {$core_y + $lattice_y}]} {$y < [$core yMax]} {set y [expr {$y + $lattice_rows}]} {
  for {set x [expr {$core_x + $lattice_x + ($line % 2) * $pitch / 2}]} {$x < [$core xMax]} \
      {set x [expr {$x + $pitch}]} {
    set near 0
    foreach island $::spare_islands {
      if {hypot([lindex $island 2] - $x, [lindex $island 3] - $y) < $spacing} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    if {[spare_island [format grid_%03d $index] lattice [expr {round($x)}] [expr {round($y)}] \
        $grid_cells $snap]} {
      incr index
    }
  }
  incr line
}

# coverage over the rows outside the soft blockages, sampled every 10 um along every
# third row; an island goes where the farthest sample lies until all are within 150 um
set radius [expr {150.0 * $dbu}]
set samples {}
set all_samples {}
set step [expr {10 * $dbu}]
dict for {row_index segments} $::spare_rows {
  if {$row_index % 3} {
    continue
  }
  set y [expr {$core_y + $row_index * $row_height + $row_height / 2}]
  foreach segment $segments {
    for {set x [expr {[lindex $segment 0] + $step / 2}]} {$x < [lindex $segment 1]} {incr x $step} {
      lappend all_samples [list $x $y]
      set soft 0
      foreach box $soft_boxes {
        if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
          set soft 1
          break
        }
      }
      if {!$soft} {
        lappend samples [list $x $y]
      }
    }
  }
}

proc spare_distances {samples islands} {
  set distances {}
  foreach sample $samples {
    lassign $sample x y
    set best 1e12
    foreach island $islands {
      set distance [expr {hypot([lindex $island 2] - $x, [lindex $island 3] - $y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}

set distances [spare_distances $samples $::spare_islands]
set added 0
while {1} {
  set farthest 0
  for {set i 1} {$i < [llength $distances]} {incr i} {
    if {[lindex $distances $i] > [lindex $distances $farthest]} {
      set farthest $i
    }
  }
  if {[lindex $distances $farthest] <= $radius} {
    break
  }
  if {$added >= 60} {
    utl::error FLW 946 "spare islands leave a sample [format %.0f [expr {[lindex $distances $farthest] / $dbu}]] um from the nearest"
  }
  lassign [lindex $samples $farthest] x y
  if {![spare_island [format grid_%03d $index] coverage $x $y $grid_cells $radius]} {
    utl::error FLW 947 "no room for a spare island near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  incr index
  incr added
  set island [lindex $::spare_islands end]
  for {set i 0} {$i < [llength $distances]} {incr i} {
    lassign [lindex $samples $i] x y
    set distance [expr {hypot([lindex $island 2] - $x, [lindex $island 3] - $y)}]
    if {$distance < [lindex $distances $i]} {
      lset distances $i $distance
    }
  }
}
set covered [expr {[tcl::mathfunc::max {*}$distances] / $dbu}]
set covered_all [expr {[tcl::mathfunc::max {*}[spare_distances $all_samples $::spare_islands]] / $dbu}]
global_connect

# the island list, which the checks and later changes read
set area 0
foreach inst $::spare_list {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $::env(REPORTS_DIR)/3_spare_cells.txt w]
puts $report "# generated by flow/spares.tcl in the placement stage"
puts $report [format "%d islands, %d spare cells, %.0f um2; %d islands added for coverage" \
  [llength $::spare_islands] [llength $::spare_list] $area $added]
puts $report [format "farthest row sample %.1f um from an island outside the soft blockages, %.1f um in all rows" \
  $covered $covered_all]
puts $report ""
puts $report [format "%-20s %-22s %10s %10s %5s  %s" island beside x_um y_um cells "fence, tie nets"]
foreach island $::spare_islands {
  lassign $island name beside x y count fence nets
  puts $report [format "%-20s %-22s %10.3f %10.3f %5d  %s %s" $name $beside [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $count $fence [join $nets]]
}
puts $report ""
puts $report [format "%-38s %-18s %10s %10s %6s  %s" cell master x_um y_um orient connections]
foreach inst $::spare_list {
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && $net ne "NULL"} {
      lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $report [format "%-38s %-18s %10.3f %10.3f %6s  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [join $connections]]
}
close $report
utl::info FLW 948 [format "%d spare islands of %d cells, every row sample within %.0f um of one" \
  [llength $::spare_islands] [llength $::spare_list] $covered]
