# PLACED DEF AND LEF ABSTRACT
# Either may be left out by leaving its variable empty.
read_db $::env(HBF_ODB)
if {[info exists ::env(HBF_DEF)] && $::env(HBF_DEF) ne ""} {
  write_def $::env(HBF_DEF)
}

# SUPPLY PINS IN PIECES
# The level draws its current all along its supply pins, which its own straps tap every few um. A
# drop analysis at the level above draws each pin shape's current from one node, so each pin is
# described as abutting pieces no longer than HBF_SUPPLY_PIN_PIECE, the pitch at which the level
# above lands on it, over exactly the same metal. This changes the abstract only, never the layout.
set piece_um 0
if {[info exists ::env(HBF_SUPPLY_PIN_PIECE)] && $::env(HBF_SUPPLY_PIN_PIECE) ne ""} {
  set piece_um $::env(HBF_SUPPLY_PIN_PIECE)
}
if {$piece_um > 0 && [info exists ::env(HBF_LEF)] && $::env(HBF_LEF) ne ""} {
  set block [ord::get_db_block]
  set piece [expr {round($piece_um * [$block getDbUnitsPerMicron])}]
  set pieces 0
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set low [expr {$horizontal ? $x1 : $y1}]
        set high [expr {$horizontal ? $x2 : $y2}]
        set count [expr {($high - $low + $piece - 1) / $piece}]
        for {set index 0} {$index < $count} {incr index} {
          set from [expr {$low + ($high - $low) * $index / $count}]
          set to [expr {$low + ($high - $low) * ($index + 1) / $count}]
          set new_pin [odb::dbBPin_create $bterm]
          $new_pin setPlacementStatus $status
          if {$horizontal} {
            odb::dbBox_create $new_pin $layer $from $y1 $to $y2
          } else {
            odb::dbBox_create $new_pin $layer $x1 $from $x2 $to
          }
          incr pieces
        }
      }
    }
  }
  puts "Supply pins described as $pieces pieces of at most $piece_um um"
}

if {[info exists ::env(HBF_LEF)] && $::env(HBF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HBF_LEF)
}
