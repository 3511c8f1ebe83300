set out $::env(METAL_FIX_ECO_DIR)
read_db $::env(METAL_FIX_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the base that the patch reads
# each is checked against the cell that drives it, so that a base built otherwise stops
# the patch here and not in the equivalence check
proc base_net {name master {input ""}} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1031 "no net $name in the base"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match $master [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1032 "net $name is not driven by $master"
  }
  if {$input ne ""} {
    set found 0
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $input} {
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 1033 "the driver of $name does not read $input"
    }
  }
  return $net
}

set register [$block findInst {u_register_bank.ack_rdata\[4\]$_DFFE_PP_}]
if {$register eq "NULL"} {
  utl::error FLW 1034 "no register u_register_bank.ack_rdata\[4\] in the base"
}
set data_pin [$register findITerm D]
set data_old [$data_pin getNet]

# start, the address of STATUS, and a read without error (neither a write nor stale)
set start [base_net _037559_ sg13g2_nor3_* u_register_bank.ack]
set status_address [base_net _001810_ sg13g2_and2_*]
set read_allowed [base_net _001814_ sg13g2_nor2_* u_ring_node.req_write]
set refused {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend refused [base_net "u_register_bank.counter\[$bit\]" sg13g2_sdfrbpq_*]
}

# a net with wires on Metal5 or above would change those masks once routed again
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc high_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$::shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$::shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 5} {
      return 1
    }
  }
  return 0
}

# a bit whose net runs on Metal5 is taken through an a21o whose B1 is that bit and one of
# whose A inputs is another bit of REFUSED: its output is the bit while the other bit is
# 0, and implies one of the two otherwise, so the OR of REFUSED is unchanged
proc substitute {net} {
  set names [lmap bit $::refused {$bit getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_a21o_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "B1"} {
      continue
    }
    set other ""
    foreach pin {A1 A2} {
      set input [[$inst findITerm $pin] getNet]
      if {$input ne "NULL" && [$input getName] in $names && $input ne $net} {
        set other $input
      }
    }
    set output [[$inst findITerm X] getNet]
    if {$other ne "" && $output ne "NULL" && ![high_net $output]} {
      utl::info FLW 1042 "[$net getName] runs on Metal5, so [$output getName] of [$inst getName] is tapped in its place"
      return $output
    }
  }
  utl::error FLW 1043 "[$net getName] runs on Metal5 and no a21o joins it to another bit of REFUSED"
}
set refused_taps [lmap net $refused {expr {[high_net $net] ? [substitute $net] : $net}}]

# spares
# a spare is free while each of its inputs sits on a net that a tie cell drives
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
utl::info FLW 1035 "free spares: [join [lmap {master insts} $free {format "%d %s" [llength $insts] $master}] {, }]"

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  utl::error FLW 1036 "net [$net getName] has no driver"
}

# the patch
# ack_rdata[4] takes 1 when a read of STATUS starts while REFUSED is not 0, and its
# old next state otherwise; the select is low exactly then, and the 0 input is the
# OR of REFUSED, which is 1 whenever the select is low
# the bits of REFUSED go in fours to the free nor4 cells nearest to them, the farthest
# cell first taking the four bits nearest to it
set points [lmap net $refused_taps {driver_point $net}]
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set nearest {}
set candidates [expr {[dict exists $free sg13g2_nor4_1] ? [dict get $free sg13g2_nor4_1] : ""}]
foreach inst $candidates {
  lassign [$inst getLocation] ix iy
  lappend nearest [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
}
if {[llength $nearest] < 4} {
  utl::error FLW 1044 "[llength $nearest] free sg13g2_nor4_1 spares, 4 needed"
}
set gates {}
set preset {}
set left [lmap net $refused_taps point $points {list $net $point}]
set group 0
foreach entry [lsort -real -decreasing -index 0 [lrange [lsort -real -index 0 $nearest] 0 3]] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] ix iy
  set ranked [lsort -real -index 0 [lmap tap $left {
    list [expr {abs([lindex $tap 1 0] - $ix) + abs([lindex $tap 1 1] - $iy)}] $tap
  }]]
  set pins {}
  foreach pin {A B C D} entry [lrange $ranked 0 3] {
    lappend pins $pin [lindex $entry 1 0]
  }
  set left [lmap entry [lrange $ranked 4 end] {lindex $entry 1}]
  lappend gates refused_low_$group sg13g2_nor4_1 $pins
  dict set preset refused_low_$group $inst
  incr group
}

# reach limit
# with METAL_FIX_REACH (um) set, the OR's spare is chosen first, and a group gate farther
# than that from it does not drive the long net to the OR itself: the groups of its island
# are joined there by a nand2, the island's buffer carries the join to the OR's island, and
# an inverter there gives it the sense of a group; a stacked gate of strength 1 reaches
# about 130 um of routed wire within 0.8 ns at the slow corner (Design review, rows M6 and
# M21), so the reach is taken shorter in a straight line to leave room for a detour
if {![info exists ::env(METAL_FIX_REACH)] || $::env(METAL_FIX_REACH) eq ""} {
  lappend gates refused_seen sg13g2_nand4_1 {A refused_low_0 B refused_low_1 C refused_low_2 D refused_low_3}
} else {
  set reach [expr {$::env(METAL_FIX_REACH) * $dbu}]
  set root [lindex [lsort -real -index 0 $nearest] 0 1]
  lassign [$root getLocation] root_x root_y

  # groups that an OR at x, y takes itself, and the far ones by island
  proc reach_plan {x y} {
    set inputs {}
    set islands {}
    dict for {gate inst} $::preset {
      lassign [$inst getLocation] ix iy
      if {abs($ix - $x) + abs($iy - $y) <= $::reach} {
        lappend inputs $gate
      } elseif {[regexp {^(spare_.*)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} {
        dict lappend islands $island $gate
      } else {
        utl::error FLW 1045 "spare [$inst getName] is not named by its island"
      }
    }
    return [list $inputs $islands]
  }

  # the OR's spare
  # the free nand nearest to the group gate nearest the bits whose input count matches the
  # groups that it then takes and the far islands that it then joins, at most two groups each
  set ranked {}
  foreach master {sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nand4_1} {
    if {[dict exists $free $master]} {
      foreach inst [dict get $free $master] {
        lassign [$inst getLocation] ix iy
        lappend ranked [list [expr {abs($ix - $root_x) + abs($iy - $root_y)}] $inst]
      }
    }
  }
  set or_spare ""
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance inst
    lassign [$inst getLocation] ix iy
    lassign [reach_plan $ix $iy] inputs islands
    set fits 1
    dict for {island members} $islands {
      if {[llength $members] > 2} {
        set fits 0
      }
    }
    if {$fits && [[$inst getMaster] getName] eq "sg13g2_nand[expr {[llength $inputs] + [dict size $islands]}]_1"} {
      set or_spare $inst
      break
    }
  }
  if {$or_spare eq ""} {
    utl::error FLW 1061 "no free nand2, nand3 or nand4 takes the groups of REFUSED within [expr {$reach / double($dbu)}] um"
  }
  lassign [$or_spare getLocation] or_x or_y
  utl::info FLW 1050 [format "the OR of REFUSED takes %s, %.1f um from %s" [$or_spare getName] \
    [expr {$distance / double($dbu)}] [$root getName]]

  # inverters beside the OR, nearest first
  set inverters {}
  if {[dict exists $free sg13g2_inv_1]} {
    set inverters [lmap entry [lsort -real -index 0 [lmap inst [dict get $free sg13g2_inv_1] {
      lassign [$inst getLocation] ix iy
      list [expr {abs($ix - $or_x) + abs($iy - $or_y)}] $inst
    }]] {lindex $entry 1}]
  }
  set far 0
  dict for {island members} $islands {
    if {[llength $members] == 1} {
      lappend gates refused_far_repeated_$far sg13g2_buf_2 [list A [lindex $members 0]]
      lappend inputs refused_far_repeated_$far
    } elseif {[llength $members] == 2} {
      if {[llength $inverters] == 0} {
        utl::error FLW 1046 "no free sg13g2_inv_1 left beside [$or_spare getName]"
      }
      lappend gates refused_far_$far sg13g2_nand2_1 [list A [lindex $members 0] B [lindex $members 1]]
      lappend gates refused_far_repeated_$far sg13g2_buf_2 [list A refused_far_$far]
      lappend gates refused_far_low_$far sg13g2_inv_1 [list A refused_far_repeated_$far]
      dict set preset refused_far_low_$far [lindex $inverters 0]
      set inverters [lrange $inverters 1 end]
      lappend inputs refused_far_low_$far
    } else {
      utl::error FLW 1047 "[llength $members] groups of REFUSED in $island, at most 2 are joined there"
    }
    utl::info FLW 1048 "$island lies beyond the reach of [$or_spare getName], so [join $members {, }] are joined there"
    incr far
  }
  if {[llength $inputs] < 2 || [llength $inputs] > 4} {
    utl::error FLW 1049 "[llength $inputs] inputs to the OR of REFUSED, 2 to 4 are served"
  }
  lappend gates refused_seen sg13g2_nand[llength $inputs]_1 [concat {*}[lmap pin {A B C D} input $inputs {
    if {$input eq ""} {
      continue
    }
    list $pin $input
  }]]
  dict set preset refused_seen $or_spare
}
lappend gates status_refused_read_n sg13g2_nand4_1 [list A $start B $read_allowed C $status_address D refused_seen]
lappend gates ack_rdata_4_next sg13g2_mux2_1 [list S status_refused_read_n A0 refused_seen A1 $data_old]

# each gate takes the free spare nearest to the middle of its inputs, in the order of
# the patch, so that later gates see where the earlier ones went
set chosen {}
set places {}
foreach {gate master pins} $gates {
  set points {}
  foreach {pin source} $pins {
    if {[dict exists $places $source]} {
      lappend points [dict get $places $source]
    } else {
      lappend points [driver_point $source]
    }
  }
  if {$gate eq "ack_rdata_4_next"} {
    lappend points [pin_point $data_pin]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance ""
  if {[dict exists $preset $gate]} {
    set best [dict get $preset $gate]
    lassign [$best getLocation] ix iy
    set best_distance [expr {abs($ix - $x) + abs($iy - $y)}]
  } elseif {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      if {[dict exists $chosen $inst]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1037 "no free $master left for $gate"
  }
  dict set chosen $best $gate
  dict set places $gate [lrange [$best getLocation] 0 1]
  utl::info FLW 1038 [format "%s: %s %s, %.1f um from the middle of its inputs" $gate $master \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# stacked gates beyond the reach
# a nand or nor of the patch whose farthest load lies beyond the reach hands its loads to
# the free buffer nearest to it, so that the long net is the buffer's
if {[info exists reach]} {
  set carried {}
  foreach {gate master pins} $gates {
    if {![regexp {^sg13g2_(nand|nor)[2-4]_} $master]} {
      continue
    }
    set inst [lindex [dict keys [dict filter $chosen value $gate]] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_point $iterm] ox oy
      }
    }
    set farthest 0
    foreach {load load_master load_pins} $gates {
      foreach {pin source} $load_pins {
        if {$source eq $gate} {
          set load_inst [lindex [dict keys [dict filter $chosen value $load]] 0]
          lassign [pin_point [$load_inst findITerm $pin]] lx ly
          set farthest [expr {max($farthest, abs($lx - $ox) + abs($ly - $oy))}]
        }
      }
    }
    if {$farthest > $reach} {
      lappend carried $gate $inst $farthest
    }
  }
  foreach {gate inst farthest} $carried {
    lassign [$inst getLocation] gx gy
    set best ""
    set best_distance ""
    if {[dict exists $free sg13g2_buf_2]} {
      foreach candidate [dict get $free sg13g2_buf_2] {
        if {[dict exists $chosen $candidate]} {
          continue
        }
        lassign [$candidate getLocation] ix iy
        set distance [expr {abs($ix - $gx) + abs($iy - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      utl::error FLW 1062 "no free sg13g2_buf_2 within the reach of [$inst getName] for $gate"
    }
    set buffer ${gate}_repeated
    set gates [concat {*}[lmap {name master pins} $gates {
      list $name $master [concat {*}[lmap {pin source} $pins {
        list $pin [expr {$source eq $gate ? $buffer : $source}]
      }]]
    }]]
    lappend gates $buffer sg13g2_buf_2 [list A $gate]
    dict set chosen $best $buffer
    utl::info FLW 1063 [format "%s: its farthest load lies %.1f um away, so %s carries it" $gate \
      [expr {$farthest / double($dbu)}] [$best getName]]
  }
}

# nets whose pins change: the taps, the ties of the used spares, the new nets and the
# register's old data net
set changed {}
set record [open $out/metal_fix_changes.txt w]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}
# the islands' tie nets are dont_touch, and stay so once their pins are taken
set kept {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  touch $net
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      dict set ::kept [$other getName] $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts $::record [format "%s/%s\t%s\t%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}
set made {}
foreach {gate master pins} $gates {
  dict set made $gate [odb::dbNet_create $block metal_fix_$gate]
}
dict for {inst gate} $chosen {
  $inst setDoNotTouch 0
}
foreach {gate master pins} $gates {
  set inst [lindex [dict keys [dict filter $chosen value $gate]] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm [dict get $made $gate]
    }
  }
  foreach {pin source} $pins {
    if {[dict exists $made $source]} {
      set source [dict get $made $source]
    }
    reconnect [$inst findITerm $pin] $source
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [tie_driven [$iterm getNet]]} {
      utl::error FLW 1039 "[$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
    }
  }
}
reconnect $data_pin [dict get $made ack_rdata_4_next]
dict for {inst gate} $chosen {
  $inst setDoNotTouch 1
}
dict for {name net} $kept {
  $net setDoNotTouch 1
}
close $record

# the changed nets are routed again below Metal5
set high {}
dict for {name net} $changed {
  if {[high_net $net]} {
    lappend high $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $high] > 0} {
  utl::error FLW 1040 "changed nets with wires on Metal5 or above: [join $high {, }]"
}
utl::info FLW 1041 "[dict size $changed] changed nets, none with wires on Metal5 or above"

# DEF carries no dont_touch, so the last session sets it again from this list
set list [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list "net [$net getName]"
  }
}
close $list

set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list
write_def $out/patched.def
