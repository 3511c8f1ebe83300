set out $::env(METAL_FIX_ECO_DIR)
set_thread_count $::env(METAL_FIX_THREADS)

foreach lef $::env(METAL_FIX_LEFS) {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set changed {}
set source [open $out/changed_nets.txt]
foreach name [split [string trim [read $source]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1021 "changed net $name is not in the patched layout"
  }
  dict set changed [$net getName] 1
}
close $source
if {[dict size $changed] == 0} {
  utl::error FLW 1022 "no changed nets in $out/changed_nets.txt"
}

# held nets
# every other net becomes special, with each of its shapes as a special wire, so that the
# router keeps clear of it and never rips it up; the router moves fixed wires too
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 1023 "[llength $held] nets held with $count shapes, [dict size $changed] nets to route"

# the changed nets stay below Metal5, so its mask and the masks above it are kept
set bottom $::env(METAL_FIX_BOTTOM_LAYER)
set top $::env(METAL_FIX_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1

# the router's report lists each violation that it left
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  utl::error FLW 1024 "unread router report $out/route_drc.rpt"
}
utl::info FLW 1025 "$violations router violations"

# special wires of odd width can't be written as DEF, and only the changed nets' wiring
# is taken from here
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $out/routed.def
