# decoupling cells in the free sites, before detailed routing
# placed after routing, as fill, they break the kit's rule M1.b; placed here the router
# sees them
# hooks are sourced inside a proc, and mark_near shares these
foreach name {bin near} {
  upvar #0 $name $name
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# target and cell capacitance in fF (Plan, section Spare cells and decoupling)
set target 5.54e6
set decaps {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}

# 10 um bins beside the clock tree's buffers and gates and beside the memories
set bin [expr {10 * $dbu}]
set near [dict create]
proc mark_near {x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin - 1}]} {$bx <= $x1 / $::bin + 1} {incr bx} {
    for {set by [expr {$y0 / $::bin - 1}]} {$by <= $y1 / $::bin + 1} {incr by} {
      dict set ::near "$bx,$by" 1
    }
  }
}

# occupied stretches of each row, by the row's lower edge
set taken [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    mark_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  set clock [regexp {lgcp} [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    mark_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr clock_cells
  }
}
if {$clock_cells == 0} {
  utl::error FLW 991 "no clock cells found to put decoupling beside"
}

# free stretches {x0 x1 y orientation near}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set cursor [$box xMin]
  set stretches {}
  if {[dict exists $taken $y]} {
    set stretches [lsort -integer -index 0 [dict get $taken $y]]
  }
  lappend stretches [list [$box xMax] [$box xMax]]
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$x1 <= [$box xMin] || $x0 > [$box xMax]} {
      continue
    }
    if {$x0 > $cursor} {
      set end [expr {min($x0, [$box xMax])}]
      set centre [expr {($cursor + $end) / 2}]
      lappend gaps [list $cursor $end $y [$row getOrient] [dict exists $near "[expr {$centre / $bin}],[expr {$y / $bin}]"]]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
}

set widths {}
foreach {name cap} $decaps {
  lappend widths [[$db findMaster $name] getWidth]
}
proc gap_capacity {length widths decaps} {
  set total 0.0
  foreach width $widths {cap} [dict values $decaps] {
    set count [expr {$length / $width}]
    set total [expr {$total + $count * $cap}]
    set length [expr {$length - $count * $width}]
  }
  return $total
}

# stretches beside the clock tree and the memories are filled whole; the rest of the
# target is spread evenly over the other stretches, so that each keeps some free sites
# for antenna diodes and for the cells of a later change
set near_capacity 0.0
set other_capacity 0.0
foreach gap $gaps {
  lassign $gap x0 x1 y orientation is_near
  set capacity [gap_capacity [expr {$x1 - $x0}] $widths $decaps]
  if {$is_near} {
    set near_capacity [expr {$near_capacity + $capacity}]
  } else {
    set other_capacity [expr {$other_capacity + $capacity}]
  }
}
set share [expr {min(1.0, max(0.0, ($target - $near_capacity) / max($other_capacity, 1.0)))}]

set placed 0
set capacitance 0.0
set counts [dict create]
set carried 0.0
foreach gap $gaps {
  lassign $gap x0 x1 y orientation is_near
  if {$is_near} {
    set owed 1e12
  } else {
    set owed [expr {$carried + $share * [gap_capacity [expr {$x1 - $x0}] $widths $decaps]}]
  }
  set cursor $x0
  foreach {name cap} $decaps {
    set master [$db findMaster $name]
    set width [$master getWidth]
    while {$cursor + $width <= $x1 && $owed >= $cap && $capacitance < $target} {
      set inst [odb::dbInst_create $block $master "decap_$placed"]
      $inst setOrient $orientation
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor $width
      incr placed
      dict incr counts $name
      set capacitance [expr {$capacitance + $cap}]
      set owed [expr {$owed - $cap}]
    }
  }
  if {!$is_near} {
    set carried $owed
  }
}
global_connect
check_placement -verbose
utl::info FLW 993 [format "%d free stretches, %d clock cells; %d decoupling cells (%s) of %.0f fF against %.0f fF; capacity %.0f fF beside the clock tree and memories, %.0f fF elsewhere" \
  [llength $gaps] $clock_cells $placed $counts $capacitance $target $near_capacity $other_capacity]
