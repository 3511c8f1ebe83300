set block [ord::get_db_block]

# a first placement to work by, where fixed pins let the flow skip its own
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# groups of at most SIZE loads {x y item}, split across their longer side
proc cluster_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * $size}]
  return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [cluster_loads [lrange $sorted $half end] $size]]
}

source [file join $::env(FLOW_DIR) spares.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) ties.tcl]
