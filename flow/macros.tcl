set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2.0}]

set site_width 0.48
set row_height 3.78

set ::macro_halo [lindex $::env(MACRO_PLACE_HALO) 0]

# channels and gaps, in whole rows and sites
set bank_channel [expr {32 * $row_height}]
set pair_gap [expr {3 * $row_height}]
set setpoint_channel [expr {29 * $row_height}]
set record_channel [expr {20 * $row_height}]
set io_channel [expr {25 * $row_height}]
set column_gap [expr {250 * $site_width}]
set record_gap [expr {500 * $site_width}]

# the first rotation stage combines banks 4x to 4x+3, so each of its sets stays on one side
set west_banks {0 1 2 3 4 5 6 7}
set east_banks {8 9 10 11 12 13 14 15}

# memories by name
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(u_table_bank|u_setpoint_buffer|u_record_buffer)\\?\[(\d+)\\?\].*u_macro$} $name -> role index]} {
    utl::error FLW 901 "memory $name has no known place in the floorplan"
  }
  set expected [expr {$role eq "u_record_buffer" ? "RM_IHPSG13_1P_64x64_c2_bm_bist" : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
  if {[$master getName] ne $expected} {
    utl::error FLW 902 "$name is a [$master getName], expected $expected"
  }
  if {[dict exists $memories $role,$index]} {
    utl::error FLW 903 "$role\[$index\] matches both [[dict get $memories $role,$index] getName] and $name"
  }
  dict set memories $role,$index $inst
}
foreach {role count} {u_table_bank 16 u_setpoint_buffer 4 u_record_buffer 4} {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $memories $role,$index]} {
      utl::error FLW 904 "no memory found for $role\[$index\]"
    }
  }
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_memory {inst x y orientation} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo $::macro_halo
  create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] \
    [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
}

set bank_master [[dict get $memories u_table_bank,0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set record_master [[dict get $memories u_record_buffer,0] getMaster]
set record_height [expr {[$record_master getHeight] / double($dbu)}]

# table banks, two groups of four mirrored pairs from the north edge down
# pin edges face the pair channel, which opens toward the centre
set east_left [snap_down [expr {$core_right - $bank_width}] 0.0 $site_width]
foreach {group x} [list $west_banks $core_left $east_banks $east_left] {
  set pair_top $core_top
  foreach {upper lower} $group {
    set upper_y [snap_down [expr {$pair_top - $bank_height}] $core_bottom $row_height]
    set lower_y [expr {$upper_y - $bank_channel - $bank_height}]
    place_memory [dict get $memories u_table_bank,$upper] $x $upper_y R0
    place_memory [dict get $memories u_table_bank,$lower] $x $lower_y MX
    set pair_top [expr {$lower_y - $pair_gap}]
  }
}
set ::west_group_bottom [expr {$pair_top + $pair_gap}]

# set-point buffers, 2 x 2 at the south centre, both rows facing one channel
# buffers 0 and 1 feed the western half of the port, 2 and 3 the eastern
set left_column [snap_down [expr {$core_centre - $column_gap / 2.0 - $bank_width}] 0.0 $site_width]
set right_column [snap_down [expr {$core_centre + $column_gap / 2.0}] 0.0 $site_width]
set south_row [expr {$core_bottom + $io_channel}]
set north_row [expr {$south_row + $bank_height + $setpoint_channel}]
place_memory [dict get $memories u_setpoint_buffer,0] $left_column $south_row MX
place_memory [dict get $memories u_setpoint_buffer,1] $left_column $north_row R0
place_memory [dict get $memories u_setpoint_buffer,2] $right_column $south_row MX
place_memory [dict get $memories u_setpoint_buffer,3] $right_column $north_row R0

# record buffers, 2 x 2 at the north centre, each half a mirrored pair around its own channel
# their corridor is twice the store's, since both halves send their words south through it
set record_left [snap_down [expr {$core_centre - $record_gap / 2.0 - $bank_width}] 0.0 $site_width]
set record_right [snap_down [expr {$core_centre + $record_gap / 2.0}] 0.0 $site_width]
set upper_row [snap_down [expr {$core_top - $record_height}] $core_bottom $row_height]
set lower_row [expr {$upper_row - $record_channel - $record_height}]
place_memory [dict get $memories u_record_buffer,0] $record_left $upper_row R0
place_memory [dict get $memories u_record_buffer,1] $record_left $lower_row MX
place_memory [dict get $memories u_record_buffer,2] $record_right $upper_row R0
place_memory [dict get $memories u_record_buffer,3] $record_right $lower_row MX

# wiring corridors between the centre columns stay free of logic
set corridor_left [expr {$left_column + $bank_width + $::macro_halo}]
set corridor_right [expr {$right_column - $::macro_halo}]
create_blockage -region [list $corridor_left $south_row $corridor_right \
  [expr {$north_row + $bank_height}]] -soft
create_blockage -region [list [expr {$record_left + $bank_width + $::macro_halo}] $lower_row \
  [expr {$record_right - $::macro_halo}] $core_top] -soft

# the passages between the store and the lowest pairs stay free of logic up to the
# top of those pairs, since their local wiring took the vertical tracks that the
# mover port's wires north and the store's own wires need
set passage_top [expr {$::west_group_bottom + 2 * $bank_height + $bank_channel}]
create_blockage -region [list [expr {$core_left + $bank_width + $::macro_halo}] $south_row \
  [expr {$left_column - $::macro_halo}] $passage_top] -soft
create_blockage -region [list [expr {$right_column + $bank_width + $::macro_halo}] $south_row \
  [expr {$east_left - $::macro_halo}] $passage_top] -soft

source [file join $::env(FLOW_DIR) pin_registers.tcl]
