# the memories' clock pins leave the net while the tree is built, since the builder
# balances them with the registers; post_cts.tcl takes them from a higher level
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName] has no clock"
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 972 "[llength $::memory_clock_pins] memory clock pins held out of the tree"

