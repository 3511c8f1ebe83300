# buffers, delay cells and ties that repair puts between a memory pin and its registers
# join that memory's fence, or legalization would push them out of the channel
set block [ord::get_db_block]
set adopted 0
set moved {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set group [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"]
  if {$group eq "NULL"} {
    utl::error FLW 951 "[$macro getName] has no pin fence"
  }
  set nets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0
        && [llength [$net getITerms]] <= 4} {
      lappend nets $net
    }
  }

  # ties that repair split off a tied memory pin
  foreach net $nets {
    if {[llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        $group addInst $inst
        lappend moved $inst
        incr adopted
      }
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro || [$inst getGroup] ne "NULL"
            || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          continue
        }
        $group addInst $inst
        lappend moved $inst
        incr adopted
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# a new cell stands where repair made it, and repair counts a memory pin at the
# memory's origin: buffers for pins at the far end of a wide memory were made at its
# near corner, and their wires ran the memory's width (0.8 mm, 1.4 ns of slew)
# each adopted cell goes to the middle of the pins that it connects, in its fence
foreach inst $moved {
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
  }
  if {$pins == 0} {
    continue
  }
  set region_box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x / $pins - $width / 2, [$region_box xMin]), [$region_box xMax] - $width)}]
  set y [expr {min(max($y / $pins - $height / 2, [$region_box yMin]), [$region_box yMax] - $height)}]
  $inst setLocation $x $y
}
utl::info FLW 952 "$adopted buffers and ties joined the memory pin fences"

# a delay cell's slow edge stays off the memory pins: one that drives a memory input
# gets a buffer after it, at the pin
set dbu [$block getDbUnitsPerMicron]
set index 0
set inserted 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set group [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set delay_cell 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_dlygate* [[[$other getInst] getMaster] getName]]} {
        set delay_cell 1
      }
    }
    if {!$delay_cell} {
      continue
    }
    while {[$block findInst memory_input_$index] ne "NULL"} {
      incr index
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {[$macro getOrient] in {R0 MY} ? -6.0 : 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $step}]] \
      -buffer_name memory_input_$index -net_name memory_input_$index
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        $group addInst [$other getInst]
      }
    }
    incr inserted
  }
}
utl::info FLW 953 "$inserted buffers put between delay cells and memory inputs"
