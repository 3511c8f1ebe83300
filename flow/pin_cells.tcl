# buffers, delay cells and ties that repair puts between a memory pin and its registers
# join that memory's fence, or legalization would push them out of the channel
set block [ord::get_db_block]
set adopted 0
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
utl::info FLW 952 "$adopted buffers and ties joined the memory pin fences"
