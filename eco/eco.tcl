set out $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

# aims, below the revision's limits: a share of each transition limit, then hold and
# setup slack in nanoseconds
set slew_aim 0.9
set hold_aim 0.02
set setup_aim 0.05
set rounds 8

# buffer for nets that a larger driver can't mend, and the routed length in microns beyond
# which a net also gets one halfway along its route
set repeater sg13g2_buf_8
set long_net 1000

# distance in microns beyond which a new cell is too far from where it was wanted
set far 100

# libraries of both corners, then the base's routed database
set slow_libs $::env(ECO_SLOW_LIBS)
set fast_libs $::env(ECO_FAST_LIBS)
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets
# both trees, from their ports through buffers, inverters and clock gates to every sink,
# and any net that the tree builder marked as a clock
proc clock_nets {} {
  set found {}
  set queue [lmap port {clk ring_clk} {[$::block findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
    }
  }
  return [lsort [dict keys $found]]
}

# a net's wiring as a sorted list of its shapes
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lappend items [list via [$via getName] {*}[$::shape getViaXY]]
    } else {
      set box [$::shape getBox]
      lappend items [list [[$::shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $items]
}

set clock_wiring {}
foreach name [clock_nets] {
  dict set clock_wiring $name [wiring [$block findNet $name]]
}

# held wiring
# the detailed router takes up wires beside a change, frozen clock nets too, whatever their
# dont_touch or wire type, but it keeps clear of special wiring; while it runs, each held
# net becomes special with its shapes as special wires, and its own wire, detached, is
# put back afterwards
proc hold_wiring {names} {
  set ::held {}
  foreach name $names {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$::shape getViaXY] NONE
      } else {
        set box [$::shape getBox]
        odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set ::held $name $wire
  }
  utl::info FLW 1014 "[dict size $::held] nets held as special wiring while the router runs"
}

proc release_wiring {} {
  dict for {name wire} $::held {
    set net [$::block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 1015 "the router wired the held net $name"
    }
    $wire attach $net
  }
  set ::held {}
}

# spare cells
# the islands are held for a later metal-only change; their dont_touch may not survive the
# base's trip through DEF, so it is set again on every spare and on every net that one joins
# a net of spares alone, such as a tie, is never edited; the scan stitch puts spare
# flip-flops on nets of the logic too (clock, scan enable, scan data), and a repair of such
# a net leaves every spare pin where it was
proc is_spare {inst} {
  return [string match spare_* [[sta::sta_to_db_inst $inst] getName]]
}
set spare_cells [get_cells -quiet spare_*]
set spare_nets {}
if {[llength $spare_cells] > 0} {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $spare_cells]] {
    if {$net eq "NULL"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set kind own
    if {[llength [$db_net getBTerms]] > 0} {
      set kind shared
    }
    foreach iterm [$db_net getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        set kind shared
        break
      }
    }
    dict set spare_nets [$db_net getName] $kind
  }
  set_dont_touch $spare_cells
  set_dont_touch [lmap name [dict keys $spare_nets] {sta::db_net_to_sta [$block findNet $name]}]
}
set shared [llength [lsearch -all [dict values $spare_nets] shared]]

# clock nets with the tree's non-default rule stay ordinary nets, since special wiring
# carries no rule and the router would then keep only the layer's spacing from them; a
# change that moves one of them is a miss below, as for any clock net
set held_nets {}
set rule_nets 0
foreach name [dict keys $clock_wiring] {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
    incr rule_nets
  } else {
    lappend held_nets $name
  }
}
utl::info FLW 1016 "$rule_nets clock nets with a non-default rule routed around by that rule"
dict for {name kind} $spare_nets {
  if {$kind eq "own"} {
    lappend held_nets $name
  }
}
utl::info FLW 1006 "[llength $spare_cells] spare cells kept, with [expr {[dict size $spare_nets] - $shared}] nets of their own and $shared shared with the logic"

# modes and corners
# the test pins are held in both modes, which hides the transition of their trees from
# the timer; the rules mode has them free, and serves only the transition checks
set ::clock_tree_built 1
set scenes {func_slow slow func_fast fast shift_slow slow shift_fast fast rules_slow slow}
foreach {scene corner} $scenes {
  regexp {^(.*)_} $scene -> mode
  set_mode $mode
  define_scene $scene -mode $mode -liberty [set ${corner}_libs]
}

# parasitics
# the layout goes out as DEF to OpenROAD's extractor, whose wire resistance is the
# sign-off's; the place-and-route tool's own extraction read a half to a third of it on
# long nets, and the ECO missed 111 transition limits that sign-off then found
# one extraction at nominal, with capacitance 12% above it for the slow corner and 12%
# below for the fast one; each scene reads its own, since the timer keeps a scene's
# first parasitics when a file of the same name is read again
proc extract_corners {} {
  write_def $::out/extract.def
  set ::env(ECO_EXTRACT_DEF) $::out/extract.def
  set ::env(ECO_EXTRACT_SPEF) $::out/parasitics.spef
  file delete $::out/parasitics.spef
  exec $::env(ECO_EXTRACTOR) -no_init -no_splash -threads $::env(ECO_THREADS) -exit \
    $::env(ECO_EXTRACT_TCL) >& $::out/extract.log
  if {![file exists $::out/parasitics.spef]} {
    utl::error FLW 1013 "no parasitics from the extraction, see $::out/extract.log"
  }
  file delete $::out/extract.def
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::out/parasitics.spef]
    set target [open $::out/parasitics_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        puts $target "*C_UNIT $scale PF"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    foreach {scene other} $::scenes {
      if {$other eq $corner} {
        read_spef -corner $scene $::out/parasitics_$corner.spef
      }
    }
    file delete $::out/parasitics_$corner.spef
  }
}
extract_corners

# a port budget is set from the clock arrivals, so the constraints are read once the
# scenes have their parasitics
read_sdc -mode func $::env(ECO_SDC_DIR)/func.sdc
read_sdc -mode shift $::env(ECO_SDC_DIR)/shift.sdc
read_sdc -mode rules $::env(ECO_SDC_DIR)/func.sdc
set_mode rules
unset_case_analysis [get_ports {scan_en test_mode}]
set_mode func
set timed_scenes {func_slow func_fast shift_slow shift_fast}

# rows of a report's table: endpoint or pin, and the slack in the last column
proc report_rows {text} {
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name slack]} {
      lappend rows $name $slack
    }
  }
  return $rows
}

# pins whose transition is over a share of their limit, worst first: pin, slew and limit
proc slew_rows {share {net ""}} {
  set options [list -max_slew -max_count 5000 -scenes rules_slow -digits 4]
  if {$net ne ""} {
    lappend options -net $net
  }
  with_output_to_variable text {report_check_types {*}$options}
  set rows {}
  set last ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> pin limit slew]} {
      set last [list $pin $slew $limit]
      if {$slew > $limit * $share} {
        lappend rows $last
      }
    }
  }
  if {$last eq ""} {
    utl::error FLW 1010 "no transition checks in the report"
  }
  if {$net eq "" && [lindex $rows end] eq $last} {
    utl::error FLW 1011 "more than 5000 pins over [expr {$share * 100}]% of their transition limit"
  }
  return $rows
}

# nets with a pin over a share of its transition limit: net, worst pin and its slew
proc slew_violations {share} {
  set nets {}
  foreach row [slew_rows $share] {
    lassign $row name slew limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    if {![dict exists $nets $net]} {
      dict set nets $net [list $name $slew]
    }
  }
  return $nets
}

# endpoints under a slack in any timed scene, with their worst slack
proc endpoint_slacks {side limit} {
  set ends {}
  foreach scene $::timed_scenes {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -format end -digits 4
    }
    foreach {name slack} [report_rows $text] {
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

proc worst_slack {side scene} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end \
      -digits 4
  }
  set worst ""
  foreach {name slack} [report_rows $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_figures {label} {
  set nets [slew_violations 1.0]
  set line "$label: [dict size $nets] nets over the transition limit"
  foreach scene $::timed_scenes {
    append line ", $scene setup [worst_slack max $scene] hold [worst_slack min $scene]"
  }
  set failing [endpoint_slacks min 0]
  append line ", [dict size $failing] hold endpoints under 0"
  utl::info FLW 1001 $line
  return [list $nets $failing]
}

# worst slack of the paths to an endpoint over the timed scenes
proc endpoint_slack {side endpoint} {
  set worst ""
  foreach scene $::timed_scenes {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -to $endpoint -format end -digits 4
    }
    foreach {name slack} [report_rows $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc net_fails {net} {
  return [expr {[llength [slew_rows $::slew_aim $net]] > 0}]
}

# larger cells of the same kind: sg13g2_buf_1 grows to sg13g2_buf_2, 4, 8 and 16, and
# none of the platform's barred cells is taken
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
proc larger_cells {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size] || [string match *dlygate* $family]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && $name ni $::dont_use} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap entry [lsort -unique -integer -index 0 $sizes] {lindex $entry 1}]
}

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a new cell joins the fence of the first of the given cells that has one, so that
# legalization keeps it there
proc fence_of {pins} {
  foreach pin $pins {
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set group [[sta::sta_to_db_inst [get_property $pin instance]] getGroup]
    if {$group ne "NULL"} {
      return $group
    }
  }
  return "NULL"
}

set touched {}
set no_room {}
set added {}
set misses {}
set violations 0
set antennas 0
set serial 0

# one buffer before the given loads, at a location in database units; it takes the
# nearest gap that holds it, which a later cell may not take unless this one is a trial
# the gap may lie outside the fences or in any of them, and the buffer then joins that
# fence; the strips of pin registers between two rows of memories can be full beside a
# driver while the next strip has room
proc insert_before {cell loads location prefix fences {trial 0}} {
  set master [[ord::get_db] findMaster $cell]
  set group [fence_of $fences]
  set spot [free_spot $location $master NULL]
  lassign $location x y
  set reach [expr {$::far / 2.0 * $::dbu}]
  foreach other [$::block getGroups] {
    set region [$other getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    if {[$box xMin] - $x > $reach || $x - [$box xMax] > $reach || [$box yMin] - $y > $reach || $y - [$box yMax] > $reach} {
      continue
    }
    set inside [free_spot $location $master $other]
    if {$inside ne "" && ($spot eq "" || [lindex $inside 2] < [lindex $spot 2])} {
      set spot $inside
    }
  }
  if {$spot ne ""} {
    lassign $spot x y distance group
    set location [list $x $y]
  }
  incr ::serial
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name ${prefix}_$::serial -net_name ${prefix}_net_$::serial]
  set new [sta::sta_to_db_inst $inst]
  if {$group ne "NULL"} {
    $group addInst $new
  }
  dict set ::added [$new getName] $location
  if {$spot ne "" && !$trial} {
    dict lappend ::obstacles $y [list $x [expr {$x + [$master getWidth]}] [$new getName]]
  }
  return $new
}

# the nearest gap in the rows, at most half of far away, that holds a new cell, inside the
# given fence or outside every fence: its place, distance and fence; the legalizer, with
# every other cell locked, carries a cell from a crowded spot to the first gap that it
# finds, often farther than far
proc free_spot {location master group} {
  lassign $location x y
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {$::far / 2.0 * $::dbu}]
  set areas $::hard_blockages
  set fence ""
  if {$group ne "NULL"} {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
  } else {
    foreach region [$::block getRegions] {
      lappend areas {*}[$region getBoundaries]
    }
  }
  set best ""
  set best_distance ""
  dict for {row segments} $::row_segments {
    set rise [expr {abs($row - $y)}]
    if {$rise > $reach} {
      continue
    }
    if {$fence ne "" && ($row < [$fence yMin] || $row + $height > [$fence yMax])} {
      continue
    }
    set taken {}
    if {[dict exists $::obstacles $row]} {
      foreach cell [dict get $::obstacles $row] {
        lappend taken [lrange $cell 0 1]
      }
    }
    foreach area $areas {
      if {[$area yMin] < $row + $height && [$area yMax] > $row} {
        lappend taken [list [$area xMin] [$area xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach segment $segments {
      lassign $segment origin end
      set from $origin
      set to $end
      if {$fence ne ""} {
        set from [expr {max($from, [$fence xMin])}]
        set to [expr {min($to, [$fence xMax])}]
      }
      set start $from
      foreach span [concat $taken [list [list $to $to]]] {
        lassign $span left right
        if {$right <= $start} {
          continue
        }
        set left [expr {min($left, $to)}]
        set low [expr {$start + ($::site - ($start - $origin) % $::site) % $::site}]
        set high [expr {$left - $width}]
        set high [expr {$high - ($high - $origin) % $::site}]
        if {$low <= $high} {
          set place [expr {min(max($x, $low), $high)}]
          set place [expr {$place - ($place - $origin) % $::site}]
          set distance [expr {abs($place - $x) + $rise}]
          if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
            set best [list $place $row $distance $group]
            set best_distance $distance
          }
        }
        set start [expr {max($start, $right)}]
        if {$start >= $to} {
          break
        }
      }
    }
  }
  return $best
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# free room in the rows
# a resized cell stays in its row and within move_sites of where it stood, so its room
# is found here and not left to legalization, which may carry it far from a crowded spot
set move_sites 8
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set site [[lindex [$block getRows] 0] getSpacing]
proc find_obstacles {} {
  set ::obstacles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::obstacles [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}

# the left edge that gives a cell of this width room in its row, or nothing; the cell's
# own extent is that of its master before the first resize of this pass
proc room {inst width extent} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set end [expr {$x + $extent}]
  set origin ""
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment from to
    if {$from <= $x && $end <= $to} {
      lassign $segment origin right
    }
  }
  set left $origin
  if {$origin eq ""} {
    return ""
  }
  set name [$inst getName]
  if {![dict exists $::obstacles $y]} {
    return ""
  }
  foreach cell [dict get $::obstacles $y] {
    lassign $cell from to other
    if {$other eq $name} {
      continue
    }
    if {$to <= $x} {
      set left [expr {max($left, $to)}]
    } elseif {$from >= $end} {
      set right [expr {min($right, $from)}]
    }
  }
  set areas $::hard_blockages
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set left [expr {max($left, [$fence xMin])}]
    set right [expr {min($right, [$fence xMax])}]
  } else {
    foreach region [$::block getRegions] {
      lappend areas {*}[$region getBoundaries]
    }
  }
  foreach area $areas {
    if {[$area yMin] < $y + [$box dy] && [$area yMax] > $y} {
      if {[$area xMax] <= $x} {
        set left [expr {max($left, [$area xMax])}]
      } elseif {[$area xMin] >= $end} {
        set right [expr {min($right, [$area xMin])}]
      }
    }
  }
  set place [expr {min($x, $right - $width)}]
  set place [expr {$place - ($place - $origin) % $::site}]
  if {$place < $left || $place + $width > $right || abs($place - $x) > $::move_sites * $::site} {
    return ""
  }
  return $place
}

# a resized cell takes its new room, which no later cell may then take
proc occupy {inst place} {
  set box [$inst getBBox]
  set y [$box yMin]
  $inst setLocation $place $y
  set name [$inst getName]
  set cells {}
  foreach cell [dict get $::obstacles $y] {
    if {[lindex $cell 2] ne $name} {
      lappend cells $cell
    }
  }
  lappend cells [list $place [expr {$place + [[$inst getMaster] getWidth]}] $name]
  dict set ::obstacles $y $cells
}

# the point nearest the middle of a span that lies on no macro, blockage or fence, so that
# a repeater is placed near it, or nothing where the whole span is covered
set covered {}
foreach blockage [$block getBlockages] {
  lappend covered [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covered [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  lappend covered {*}[$region getBoundaries]
}
proc open_point {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
    set free 1
    foreach box $::covered {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y]
    }
  }
  return ""
}

# the point of a routed net's wire that lies as far from its driver as from its loads, on
# no macro, blockage or fence; a wire that runs round a column of memories is
# halved so where the straight line between its ends would cross them
proc route_point {net start end} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set best ""
  set best_cost ""
  for {set index 0} {$index < [$wire count]} {incr index} {
    if {[catch {$wire getCoord $index} point] || $point eq "0 0"} {
      continue
    }
    lassign $point x y
    set core [$::block getCoreArea]
    set free [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
    foreach box $::covered {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set from [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
    set to [expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}]
    set cost [expr {abs($from - $to)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $x $y]
      set best_cost $cost
    }
  }
  return $best
}

# a buffer of the repeater's strength or more gains nothing from another beside it
proc strong_driver {driver} {
  if {$driver eq "" || [get_property $driver is_port]} {
    return 0
  }
  set inst [get_property $driver instance]
  if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
    return 0
  }
  regexp {_([0-9]+)$} [get_property $inst ref_name] -> size
  regexp {_([0-9]+)$} $::repeater -> strength
  return [expr {$size >= $strength}]
}

# the clock tree, the grid and the macros are frozen
proc frozen_driver {net driver} {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [dict exists $::clock_wiring [$db_net getName]]} {
    return "clock tree"
  }
  if {$driver ne "" && ![get_property $driver is_port] && [get_property [get_property $driver instance] is_macro]} {
    return "macro output"
  }
  return ""
}

for {set round 1} {$round <= $rounds} {incr round} {
  set misses {}
  set added {}
  lassign [report_figures "round $round, start"] over failing
  if {[dict size $over] == 0 && [dict size $failing] == 0} {
    break
  }

  global_route -start_incremental
  find_obstacles
  set changed_nets {}
  set edits 0

  # transition
  # a weak driver grows to the smallest size that meets the aim and fits in its row; one
  # that can't gets a strong buffer beside it; a net with more wire than such a buffer
  # can drive, or already driven by one, gets a repeater halfway along its route; a
  # larger driver may push its own input net over, which the next pass takes
  set handled {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [slew_violations $slew_aim]
    utl::info FLW 1002 "round $round, pass $pass: [dict size $nets] nets over [expr {$slew_aim * 100}]% of a transition limit"
    dict for {name entry} $nets {
      if {[dict exists $handled $name]} {
        continue
      }
      dict set handled $name 1
      set net [sta::db_net_to_sta [$block findNet $name]]
      set driver [driver_of $net]
      set frozen [frozen_driver $net $driver]
      if {$frozen ne ""} {
        dict set misses $name "[lindex $entry 0] at [lindex $entry 1] ns, frozen $frozen"
        continue
      }
      if {[dict exists $no_room $name]} {
        dict set misses $name "[lindex $entry 0] at [lindex $entry 1] ns, [dict get $no_room $name]"
        continue
      }
      if {[dict exists $spare_nets $name] && [dict get $spare_nets $name] eq "own"} {
        dict set misses $name "[lindex $entry 0] at [lindex $entry 1] ns, net of spare cells alone"
        continue
      }
      # a net made in this round has no extracted wires yet, so the next round judges it
      if {$driver ne "" && ![get_property $driver is_port]
          && [dict exists $added [[sta::sta_to_db_inst [get_property $driver instance]] getName]]} {
        continue
      }
      # the scan enable tree is kept from the flow's repair, not from this one
      set kept {}
      set kept_net [[$block findNet $name] isDoNotTouch]
      if {$kept_net} {
        unset_dont_touch $net
      }
      foreach pin [get_pins -of_objects $net] {
        set other [get_property $pin instance]
        if {![is_spare $other] && [[sta::sta_to_db_inst $other] isDoNotTouch]} {
          lappend kept $other
          unset_dont_touch $other
        }
      }
      # a register is a sink of the frozen tree, and a new size would move its clock pin
      set chosen ""
      if {$driver ne "" && ![get_property $driver is_port]
          && ![get_property [get_property $driver instance] is_sequential]
          && ![is_spare [get_property $driver instance]]} {
        set inst [get_property $driver instance]
        set original [get_property $inst ref_name]
        set cell [sta::sta_to_db_inst $inst]
        set extent [[$cell getMaster] getWidth]
        foreach size [larger_cells $original] {
          set place [room $cell [[[ord::get_db] findMaster $size] getWidth] $extent]
          if {$place eq ""} {
            break
          }
          replace_cell $inst $size
          if {[net_fails $net]} {
            continue
          }
          set chosen [list $size $place]
          break
        }
        if {$chosen eq ""} {
          replace_cell $inst $original
        } else {
          lassign $chosen size place
          replace_cell $inst $size
          occupy $cell $place
          dict set touched [$cell getName] "resized from $original to $size, weak driver of $name"
          utl::info FLW 1004 "$name: [$cell getName] resized from $original to $size"
          lappend changed_nets $name
          incr edits
        }
      }
      if {$chosen ne ""} {
        foreach other $kept {
          set_dont_touch $other
        }
        if {$kept_net} {
          set_dont_touch $net
        }
        continue
      }
      set loads {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![is_spare [get_property $pin instance]]} {
          lappend loads $pin
        }
      }
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
      set start [pin_location $driver]
      set end [middle [lmap pin $loads {pin_location $pin}]]
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
      } else {
        set length [expr {(abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])) / double($dbu)}]
      }
      set strong [strong_driver $driver]
      set made {}
      if {$length > $long_net || $strong} {
        set point [route_point [$block findNet $name] $start $end]
        if {$point eq ""} {
          set point [open_point $start $end]
        }
        set fences {}
        if {$point eq "" && $strong} {
          set point $end
          set fences [list [lindex $loads 0]]
        }
        if {$point ne ""} {
          set new [insert_before $repeater $loads $point eco_repeater $fences]
          dict set touched [$new getName] [format "repeater along %s, %.0f um of wire, at (%.1f, %.1f)" \
            $name $length [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
          utl::info FLW 1004 "$name: [dict get $touched [$new getName]]"
          lappend changed_nets $name [[[$new findITerm X] getNet] getName]
          incr edits
          set loads [get_pins [$new getName]/A]
          lappend made [sta::db_inst_to_sta $new]
        }
      }
      if {!$strong} {
        set new [insert_before $repeater $loads $start eco_buffer [list $driver]]
        dict set touched [$new getName] "buffer beside the driver of $name, [get_full_name $driver]"
        utl::info FLW 1004 "$name: [dict get $touched [$new getName]]"
        lappend changed_nets $name [[[$new findITerm X] getNet] getName]
        incr edits
        lappend made [sta::db_inst_to_sta $new]
      }
      if {[llength $kept] > 0} {
        set_dont_touch [concat $kept $made]
      }
      if {$kept_net} {
        set_dont_touch $net
      }
    }
  }

  # hold
  # each endpoint under the aim gets a delay cell at its pin where its setup slack at the
  # slow corner leaves room; an output port takes it ahead of its port buffer
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  dict for {name slack} [endpoint_slacks min $hold_aim] {
    set pin [get_pins -quiet $name]
    set endpoint $pin
    if {$pin eq ""} {
      set port [get_ports $name]
      set endpoint $port
      set driver [driver_of [get_nets -of_objects $port]]
      set inst [get_property $driver instance]
      if {![get_property $inst is_buffer]} {
        dict set misses $name "hold slack $slack ns at a port without its buffer"
        continue
      }
      set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    if {[is_spare [get_property $pin instance]]} {
      dict set misses $name "hold slack $slack ns at [get_full_name $pin], a pin of a spare cell"
      continue
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set kept_net [$db_net isDoNotTouch]
    if {$kept_net} {
      unset_dont_touch [sta::db_net_to_sta $db_net]
    }
    set room [endpoint_slack max $endpoint]
    set source [driver_of [get_nets -of_objects $pin]]
    set cell ""
    foreach candidate $delay_cells {
      set new [insert_before $candidate [list $pin] [pin_location $pin] eco_hold [list $pin $source] 1]
      set after [endpoint_slack min $endpoint]
      set setup [endpoint_slack max $endpoint]
      set trial [$new getName]
      remove_buffers [list $trial]
      dict unset ::added $trial
      if {$setup < $setup_aim} {
        break
      }
      set cell $candidate
      if {$after >= $hold_aim} {
        break
      }
    }
    if {$cell ne ""} {
      set new [insert_before $cell [list $pin] [pin_location $pin] eco_hold [list $pin $source]]
    }
    if {$kept_net} {
      set_dont_touch [sta::db_net_to_sta $db_net]
    }
    if {$cell eq ""} {
      dict set misses $name "hold slack $slack ns with setup slack $room ns at [get_full_name $pin], no room for a delay cell"
      continue
    }
    dict set touched [$new getName] "$cell for hold at $name, slack $slack ns"
    utl::info FLW 1004 "$name: $cell for hold, slack $slack ns"
    lappend changed_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    incr edits
  }
  if {$edits == 0} {
    global_route -end_incremental
    break
  }

  # placement
  # only new cells move; the others, resized ones too, are locked while the rows are
  # legalized
  # decap cells are spacers to the placer, so they are lifted with the fill and put back
  # below; the fill cells then take only the fill masters, because decap placed after
  # routing breaks the kit's Metal1 spacing
  set fillers {}
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    if {[string match *decap* [$master getName]]} {
      lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    } else {
      dict set fillers [$master getName] 1
    }
  }
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # a new cell that found no room near where it was wanted does no good there, so it is
  # taken out again and its net stays a miss
  dict for {name location} $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
    if {$distance > $far} {
      set net [[[$inst findITerm A] getNet] getName]
      dict set no_room $net [format "%s found no room within %.0f um of (%.1f, %.1f)" $name $far \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      dict unset touched $name
      remove_buffers [list $name]
      utl::info FLW 1005 "$name taken out again, [format %.0f $distance] um from where it was wanted"
    }
  }

  # decap cells back where they stood, but for those whose sites a new or resized cell took
  set taken {}
  foreach name [dict keys $touched] {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set lost 0
  foreach decap $decaps {
    lassign $decap name master x y orient status
    set end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr lost
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  utl::info FLW 1007 "[expr {[llength $decaps] - $lost}] decap cells put back, $lost gave their sites to new or resized cells"
  check_placement

  # routing of the nets whose pins changed or moved
  foreach name [dict keys $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed_nets [$net getName]
      }
    }
  }
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # held before the global router's session ends, so that its rip-up leaves their wires alone
  hold_wiring $held_nets
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  release_wiring
  filler_placement [dict keys $fillers]
  global_connect
  set antennas [check_antennas -report_file $out/antennas_$round.rpt]

  # the router's report lists each violation that it left
  set report [open $out/route_drc_$round.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    utl::error FLW 1012 "unread router report $out/route_drc_$round.rpt"
  }

  extract_corners
}

lassign [report_figures final] over failing
set left {}
dict for {name entry} $over {
  set reason "[lindex $entry 0] at [lindex $entry 1] ns"
  if {[dict exists $misses $name]} {
    set reason [dict get $misses $name]
  }
  dict set left $name $reason
}
dict for {name slack} $failing {
  if {[dict exists $misses $name]} {
    dict set left $name [dict get $misses $name]
  } else {
    dict set left $name "hold slack $slack ns"
  }
}
foreach scene {func_slow shift_slow} {
  set slack [worst_slack max $scene]
  if {$slack < 0} {
    dict set left "setup/$scene" "worst setup slack $slack ns"
  }
}
set moved 0
dict for {name start} $clock_wiring {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict set left $name "clock net removed"
    incr moved
  } elseif {[wiring $net] ne $start} {
    dict set left $name "clock net wiring changed"
    incr moved
  }
}
utl::info FLW 1008 "$moved of [dict size $clock_wiring] clock nets changed their wiring"
if {$violations > 0} {
  dict set left router "$violations violations left by the router"
}
if {$antennas > 0} {
  dict set left antennas "$antennas antenna violations"
}
set misses $left

# record of the changes and what is left
set record [open $out/eco_changes.txt w]
dict for {name reason} $touched {
  puts $record "$name\t$reason"
}
close $record
set record [open $out/eco_misses.txt w]
dict for {name reason} $misses {
  puts $record "$name\t$reason"
}
close $record
utl::info FLW 1003 "[dict size $touched] cells added or resized, [dict size $misses] misses"

# timing reports of the revision
file mkdir $out/reports
foreach scene $timed_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    > $out/reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
    > $out/reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes rules_slow \
  > $out/reports/design_rules.rpt

# views of the revision
write_db $out/6_final.odb
write_def $out/6_final.def
# fill, antenna and other cells without logic stay out of the netlist, as in the base's
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
        || [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
file rename -force $out/parasitics.spef $out/6_final.spef
