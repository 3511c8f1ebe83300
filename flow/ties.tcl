# the floorplan gives every tied pin a tie cell of its own, over 14,000 of them for the
# reset pins of registers without a reset; neighbours share one here, at most 8 a cell
# a memory's tied pins get one tie each, in its pin fence: the placement repair splits
# a shared tie on a memory edge into one a pin anyway, and the new ties, outside the
# fence, were pushed out through the channel mouths and wired back in
set block [ord::get_db_block]
set before 0
set after 0
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set shared 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load_inst [$iterm getInst]
        set owner [expr {[[$load_inst getMaster] getType] eq "BLOCK" ? [$load_inst getName] : ""}]
        set box [$load_inst getBBox]
        if {$owner ne ""} {
          set box [$iterm getBBox]
        }
        dict lappend loads $owner [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    lappend ties $inst
  }
  incr before [llength $ties]
  foreach tie $ties {
    set net [[$tie findITerm $pin] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }

  set index 0
  set tie_master [[ord::get_db] findMaster $master]
  dict for {owner owned} $loads {
    set fence NULL
    if {$owner ne ""} {
      set fence [$block findGroup "pins_[regsub -all {[^A-Za-z0-9]+} $owner _]"]
    }
    set size [expr {$owner eq "" ? 8 : 1}]
    foreach group [cluster_loads $owned $size] {
      set name "${master}_shared_$index"
      set tie [odb::dbInst_create $block $tie_master $name]
      if {$fence ne "NULL"} {
        $fence addInst $tie
      }
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $pin] connect $net
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 2] connect $net
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr index
    }
  }
  incr after $index
}
global_connect
utl::info FLW 961 "$before tie cells replaced by $after shared ones"
