# registers at the memory pins, fenced into the channel half in front of their memory
# the read path leaves no time for wire before its register, and the timing-driven
# placer otherwise drags these registers toward their loads at the channel mouth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
}

proc is_passing {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# registers that take a memory output, and the buffers before them
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_passing $inst]} {
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# registers that drive a memory input, and the one gate between them at most
proc registers_before {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[is_register $driver]} {
    return [list $driver]
  }
  if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
    return {}
  }
  set found [list $driver]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set source [net_driver [$input getNet]]
      if {$source ne "NULL" && [is_register $source]} {
        lappend found $source
      }
    }
  }
  return $found
}

proc pin_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend cells {*}[registers_after $net 2]
    } else {
      lappend cells {*}[registers_before $net]
    }
  }
  return [lsort -unique $cells]
}

# channel half in front of the pin edge, up to midway to the facing memory
proc pin_channel {macro macros halo} {
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] in {R0 MY}}]
  set reach 80000
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_down && [$other_box yMax] <= [$box yMin]} {
      set reach [expr {min($reach, ([$box yMin] - [$other_box yMax]) / 2)}]
    } elseif {!$facing_down && [$other_box yMin] >= [$box yMax]} {
      set reach [expr {min($reach, ([$other_box yMin] - [$box yMax]) / 2)}]
    }
  }
  if {$facing_down} {
    return [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
  return [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $reach}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

set claimed {}
set fenced 0
foreach macro $macros {
  set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set region [odb::dbRegion_create $block "pins_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[pin_channel $macro $macros $halo]
  set group [odb::dbGroup_create $region "pins_$name"]
  foreach cell [pin_cells $macro] {
    if {[dict exists $claimed [$cell getName]]} {
      utl::warn FLW 941 "[$cell getName] serves two memories and stays in the first channel"
      continue
    }
    dict set claimed [$cell getName] 1
    $group addInst $cell
    incr fenced

    # its own tie cell goes with it
    set reset [$cell findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      set tie [net_driver [$reset getNet]]
      if {$tie ne "NULL" && [regexp {^sg13g2_tie} [[$tie getMaster] getName]]
          && [llength [[$reset getNet] getITerms]] == 2} {
        $group addInst $tie
      }
    }
  }
}
utl::info FLW 942 "$fenced cells fenced at the pins of [llength $macros] memories"
