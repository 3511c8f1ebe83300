set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_row {ports layer start pitch edge} {
  set position $start
  foreach port $ports {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      utl::error FLW 911 "port $port is missing"
    }
    if {$edge eq "south"} {
      place_pin -pin_name $port -layer $layer -location [list $position 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list 0 $position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# south edge, in the coil-drive link's order from west to east
# the mover port lands under the south-west logic, 10 tracks apart
set mover_ports [concat mover_valid mover_ready mover_last [bus mover_data 64]]
place_row $mover_ports Metal2 [expr {$die_left + 120.0}] 4.80 south

# the set-point port spans the set-point store, 13 tracks apart
set setpoint_ports [concat setpoint_valid setpoint_ready setpoint_last [bus setpoint_data 256]]
set setpoint_pitch 6.24
set setpoint_start [expr {0.48 * round(($die_centre - $setpoint_pitch * [llength $setpoint_ports] / 2.0) / 0.48)}]
place_row $setpoint_ports Metal2 $setpoint_start $setpoint_pitch south

# west edge, below the western bank group, from north to south, 11 tracks apart
set west_ports [concat clk rst_n update_strobe \
  ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] \
  scan_en test_mode [bus scan_in 17] [bus scan_out 17]]
set west_top [expr {$die_bottom + 306.18}]
place_row $west_ports Metal3 $west_top -4.62 west

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::warn FLW 912 "port [$bterm getName] has no place in the floorplan"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 913 "$unplaced ports have no place"
}
