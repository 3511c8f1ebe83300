set top $::env(HANDOFF_TOP)
set clocks {clk ring_clk}
# functional mode holds the test pins by case analysis, so the timing model has no arcs for them
set constant_inputs {scan_en test_mode}
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pins {VDD VSS}
set failures {}

# liberty view, linked as the only cell of a wrapper
read_liberty $::env(HANDOFF_VIEW)
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module handoff_check;\n  $top u_block ();\nendmodule"
close $wrapper
read_verilog $::env(HANDOFF_WRAPPER)
link_design handoff_check

set block_pins {}
foreach pin [get_pins u_block/*] {
  lappend block_pins [get_property $pin lib_pin_name]
}
foreach clock $clocks {
  set lib_pin [get_lib_pins */$top/$clock]
  if {[llength $lib_pin] != 1 || ![get_property $lib_pin is_clock]} {
    lappend failures "liberty: $clock is not a clock pin"
  }
}

set arcs 0
foreach pin $block_pins {
  if {$pin in $clocks || $pin in $constant_inputs} {
    continue
  }
  set pin_arcs 0
  foreach clock $clocks {
    incr pin_arcs [llength [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$pin]]]
  }
  if {$pin_arcs == 0} {
    lappend failures "liberty: no arc between $pin and a clock pin"
  }
  incr arcs $pin_arcs
}
puts "liberty: [llength $block_pins] pins, $arcs arcs from clock pins"

# abstract
set lef [open $::env(HANDOFF_LEF)]
set lef_lines [split [read $lef] \n]
close $lef

set lef_pins [dict create]
set obstructed {}
set size {}
set section {}
foreach line $lef_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [lrange $words 1 3]
    }
    PIN {
      set section [lindex $words 1]
      dict set lef_pins $section 0
    }
    RECT {
      if {$section ni {{} OBS}} {
        dict incr lef_pins $section
      }
    }
    OBS {
      set section OBS
    }
    LAYER {
      if {$section eq "OBS"} {
        lappend obstructed [lindex $words 1]
      }
    }
    END {
      if {[llength $words] == 2 && [lindex $words 1] eq $section} {
        set section {}
      } elseif {[llength $words] == 1 && $section eq "OBS"} {
        set section {}
      }
    }
  }
}

if {[llength $size] != 3 || [lindex $size 1] ne "BY"} {
  lappend failures "lef: no SIZE"
}
foreach pin [concat $block_pins $supply_pins] {
  if {![dict exists $lef_pins $pin]} {
    lappend failures "lef: no pin $pin"
  } elseif {[dict get $lef_pins $pin] == 0} {
    lappend failures "lef: pin $pin has no shape"
  }
}
dict for {pin shapes} $lef_pins {
  if {$pin ni $block_pins && $pin ni $supply_pins} {
    lappend failures "lef: pin $pin is not in the liberty view"
  }
}
foreach layer $routing_layers {
  if {$layer ni $obstructed} {
    lappend failures "lef: no obstruction on $layer"
  }
}
puts "lef: [dict size $lef_pins] pins, size [lindex $size 0] x [lindex $size 2], obstructions on [lsort -unique $obstructed]"

# netlist
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
if {[lsort $ports] ne [lsort $block_pins]} {
  lappend failures "netlist: ports differ from the liberty view's pins"
}
puts "netlist: [llength [get_cells *]] cells, [llength $ports] ports"

# parasitics
# a driver without loads has no wire, so only such drivers may go without parasitics
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]

set unannotated {}
set partial {}
set list {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $list ne ""} {
    lappend $list $pin
  } elseif {[string trim $line] ne ""} {
    lappend failures "spef: unparsed line '$line'"
  }
}
if {![info exists count] || ![info exists partial_count]} {
  lappend failures "spef: no annotation counts"
} elseif {$count != [llength $unannotated] || $partial_count != [llength $partial]} {
  lappend failures "spef: annotation report lists other pins than it counts"
}
foreach pin $partial {
  lappend failures "spef: partial parasitics on $pin"
}
set unloaded 0
foreach pin $unannotated {
  set driver [get_pins -quiet $pin]
  if {$driver eq ""} {
    set net [get_nets -quiet $pin]
  } else {
    set net [get_nets -of_objects $driver]
  }
  if {[llength [get_pins -of_objects $net -filter {direction == input}]] > 0
      || [llength [get_ports -of_objects $net -filter {direction == output}]] > 0} {
    lappend failures "spef: no parasitics on the loaded driver $pin"
  } else {
    incr unloaded
  }
}
puts "spef: [llength $unannotated] drivers without parasitics, $unloaded of them without loads"

# constraints
foreach constraints $::env(HANDOFF_SDCS) {
  sta::redirect_string_begin
  read_sdc $constraints
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    lappend failures "sdc: [file tail $constraints]: [lindex [split $messages \n] 0]"
  }
}
puts "sdc: [llength $::env(HANDOFF_SDCS)] files read"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "HANDOFF CHECK PASS"
