set out $::env(METAL_FIX_ECO_DIR)
read_db $::env(METAL_FIX_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets of the base that the patch reads
# each is checked against the cell that drives it, so that a base built otherwise stops
# the patch here and not in the equivalence check
proc base_net {name master {input ""}} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1131 "no net $name in the base"
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match $master [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1132 "net $name is not driven by $master"
  }
  if {$input ne ""} {
    set found 0
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $input} {
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 1133 "the driver of $name does not read $input"
    }
  }
  return $net
}

# the net that a chain of buffers and inverters starts from, and whether it is inverted
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

set register [$block findInst {u_register_bank.ack_rdata[4]$_DFFE_PP_}]
if {$register eq "NULL"} {
  utl::error FLW 1134 "no register u_register_bank.ack_rdata\[4\] in the base"
}
set data_pin [$register findITerm D]
set data_old [$data_pin getNet]

# start, the address of STATUS and a read without error, as the metal-fix revision reads them
set start [base_net _037559_ sg13g2_nor3_* u_register_bank.ack]
set status_address [base_net _001810_ sg13g2_and2_*]
set read_allowed [base_net _001814_ sg13g2_nor2_* u_ring_node.req_write]

# a refusal is a strobe that is not accepted, and accept is the and4 of the strobe, ENABLE
# and the free frame, walk and port, taken after two inverters. The clear of REFUSED comes
# inverted from the nand2 whose inverse clears the counter.
set strobe_n [base_net net20060 sg13g2_inv_* u_mover_port.strobe]
set accept [base_net net18704 sg13g2_inv_*]
lassign [source_of $accept] accept_source inverted
base_net [$accept_source getName] sg13g2_and4_* u_mover_port.strobe
base_net [$accept_source getName] sg13g2_and4_* u_register_bank.ctrl_enable
if {$inverted} {
  utl::error FLW 1135 "[$accept getName] is the inverse of [$accept_source getName]"
}
set clear_n [base_net _037838_ sg13g2_nand2_*]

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

# spares
# a spare gate is free while each of its inputs sits on a tie net, and a spare flip-flop
# while its data and reset do
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set free {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* $master]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    set pins {D RESET_B}
  }
  set tied 1
  foreach pin $pins {
    if {![tie_driven [[$inst findITerm $pin] getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $master $inst
  }
}
utl::info FLW 1136 "free spares: [join [lmap {master insts} $free {format "%d %s" [llength $insts] $master}] {, }]"

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    utl::error FLW 1137 "net [$net getName] has no driver"
  }
  return [pin_point $driver]
}

proc middle {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# the free spare of a master nearest to a point
set chosen {}
proc nearest {master point} {
  lassign $point x y
  set best ""
  set best_distance ""
  if {[dict exists $::free $master]} {
    foreach inst [dict get $::free $master] {
      if {[dict exists $::chosen $inst]} {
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
    utl::error FLW 1138 "no free $master left"
  }
  return [list $best $best_distance]
}

# the register
# the spare flip-flop nearest to the middle of the refusal, the clear and the answer register
# holds REFUSED_SEEN, and keeps its clock leaf and its place in its scan chain
set points [list [driver_point $strobe_n] [driver_point $accept] [driver_point $clear_n] [pin_point $data_pin]]
lassign [nearest sg13g2_sdfrbpq_1 [middle $points]] flop distance
dict set chosen $flop refused_seen
set seen [[$flop findITerm Q] getNet]
set flop_point [pin_point [$flop findITerm Q]]
utl::info FLW 1139 [format "refused_seen: sg13g2_sdfrbpq_1 %s on %s, %.1f um from the middle of its inputs and load" \
  [$flop getName] [[[$flop findITerm CLK] getNet] getName] [expr {$distance / double($dbu)}]]

# its reset comes from the nearest leaf of the core reset tree with room for one more load,
# whose buffers lead back to the mux that bypasses the core reset synchronizer in test mode
proc core_reset_mux {net} {
  lassign [source_of $net] root inverted
  set driver [driver_of $root]
  if {$inverted || $driver eq "" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set synchronized [[[$driver getInst] findITerm A0] getNet]
  if {$synchronized eq "NULL" || ![string match u_core_reset.* [$synchronized getName]]} {
    return ""
  }
  return "[[$driver getInst] getName] ([$synchronized getName] or its bypass)"
}
set leaves {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [tie_driven $net]} {
    continue
  }
  dict set leaves [$net getName] $net
}
set reset ""
foreach net [dict values $leaves] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= 8 || [$net isDoNotTouch] || [high_net $net] || [core_reset_mux $net] eq ""} {
    continue
  }
  lassign [driver_point $net] x y
  set leaf_distance [expr {abs($x - [lindex $flop_point 0]) + abs($y - [lindex $flop_point 1])}]
  if {$reset eq "" || $leaf_distance < $reset_distance} {
    set reset $net
    set reset_distance $leaf_distance
    set reset_loads $loads
  }
}
if {$reset eq ""} {
  utl::error FLW 1140 "no leaf of the core reset tree with room for one more load"
}
set reset_driver [[driver_of $reset] getInst]
utl::info FLW 1141 [format "reset of refused_seen: %s from %s %s, %d loads before, %.1f um away, below %s" \
  [$reset getName] [$reset_driver getName] [[$reset_driver getMaster] getName] $reset_loads \
  [expr {$reset_distance / double($dbu)}] [core_reset_mux $reset]]

# the patch
# the register takes 1 on a refusal and holds while neither a refusal nor a clear comes, so
# its next state is an o21ai of the strobe's inverse, accept and a nand2 of REFUSED_SEEN with
# the clear's inverse
# ack_rdata[4] takes 1 when a read of STATUS starts while REFUSED_SEEN is 1, and its old next
# state otherwise, as in the metal-fix revision
set gates {}
lappend gates hold_n sg13g2_nand2_1 [list A $seen B $clear_n]
lappend gates refused_seen_next sg13g2_o21ai_1 [list A1 $strobe_n A2 $accept B1 hold_n]
lappend gates status_refused_read_n sg13g2_nand4_1 [list A $start B $read_allowed C $status_address D $seen]
lappend gates ack_rdata_4_next sg13g2_mux2_1 [list S status_refused_read_n A0 $seen A1 $data_old]
set loads [dict create refused_seen_next [list [pin_point [$flop findITerm D]]] ack_rdata_4_next [list [pin_point $data_pin]]]

# each gate takes the free spare nearest to the middle of its inputs and its load, in the
# order of the patch, so that later gates see where the earlier ones went
set places {}
set record [open $out/spare_register_cells.txt w]
puts $record [format "refused_seen\tsg13g2_sdfrbpq_1\t%s\t%.1f" [$flop getName] [expr {$distance / double($dbu)}]]
foreach {gate master pins} $gates {
  set points {}
  foreach {pin source} $pins {
    lappend points [expr {[dict exists $places $source] ? [dict get $places $source] : [driver_point $source]}]
  }
  if {[dict exists $loads $gate]} {
    lappend points {*}[dict get $loads $gate]
  }
  lassign [nearest $master [middle $points]] best best_distance
  dict set chosen $best $gate
  dict set places $gate [lrange [$best getLocation] 0 1]
  puts $record [format "%s\t%s\t%s\t%.1f" $gate $master [$best getName] [expr {$best_distance / double($dbu)}]]
  utl::info FLW 1142 [format "%s: %s %s, %.1f um from the middle of its inputs" $gate $master \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $record

# nets whose pins change: the inputs, the ties of the used spares, the flip-flop's output and
# reset, the new nets and the answer register's old data net
set changed {}
set record [open $out/spare_register_changes.txt w]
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
  dict set made $gate [odb::dbNet_create $block spare_register_$gate]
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
      utl::error FLW 1143 "[$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
    }
  }
}
touch $seen
reconnect [$flop findITerm D] [dict get $made refused_seen_next]
reconnect [$flop findITerm RESET_B] $reset
reconnect $data_pin [dict get $made ack_rdata_4_next]
dict for {inst gate} $chosen {
  if {$inst ne $flop} {
    $inst setDoNotTouch 1
  }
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
  utl::error FLW 1144 "changed nets with wires on Metal5 or above: [join $high {, }]"
}
utl::info FLW 1145 "[dict size $changed] changed nets, none with wires on Metal5 or above"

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

# the nets that the last session times as the patch
set list [open $out/patch_nets.txt w]
puts $list [join [concat [lmap net [dict values $made] {$net getName}] [list [$seen getName] [$reset getName]]] "\n"]
close $list
write_def $out/patched.def
