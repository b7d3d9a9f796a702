# SRAM ROW
# The six store SRAMs stand in one row along the north edge, in three pairs. Each pair turns its pin
# edges towards one 12 um channel between them, and both macros are flipped in y so that the clock,
# address and enable pins come to the south end of the channel, next to the store logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 6} {
  error "expected 6 store SRAMs, found [llength $rams]"
}

set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set pair_width [expr {2 * $ram_width + $channel}]

# The row keeps 4 um from the east and west edges of the die, and the width left over is split
# equally between the two gaps between the pairs, which centres the middle pair.
set die [$block getDieArea]
set row_left [expr {[$die xMin] / double($dbu) + 4.0}]
set row_right [expr {[$die xMax] / double($dbu) - 4.0}]
set gap [expr {($row_right - $row_left - 3 * $pair_width) / 2}]
# The row stands 0.2 um under the core's top edge, because place_macro puts the flipped macros on
# the M4 tracks and may move them up by a fraction of a track.
set row_bottom [expr {$core_top - $ram_height - 0.2}]

foreach {west east} $rams pair {0 1 2} {
  set x [expr {$row_left + $pair * ($pair_width + $gap)}]
  place_macro -macro_name $west -location [list $x $row_bottom] -orientation R180
  place_macro -macro_name $east -location [list [expr {$x + $ram_width + $channel}] $row_bottom] -orientation MX
}

foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}
