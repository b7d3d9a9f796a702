# ECO ON THE ROUTED DATABASE
# Sourced in the route stage once the design is routed, before the repair on the routed wires, so
# that the repair times the final masters. HBF_ECO_SWAPS lists pairs of an instance
# and the master that it takes. Only a swap between threshold flavours of one cell is allowed: the
# two masters must have the same size and the same pins at the same places, so the routing stands
# unchanged and only the GDS differs. Anything else stops the stage.
set swaps [expr {[info exists ::env(HBF_ECO_SWAPS)] ? $::env(HBF_ECO_SWAPS) : ""}]
if {[llength $swaps] % 2} {
  error "ECO: HBF_ECO_SWAPS needs pairs of instance and master: $swaps"
}

proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set block [ord::get_db_block]
set db [ord::get_db]
foreach {name new_name} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "ECO: no master $new_name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "ECO: $new_name differs in size from [$old getName]"
  }
  if {[eco_pin_shapes $old] ne [eco_pin_shapes $new]} {
    error "ECO: the pins of $new_name differ from those of [$old getName]"
  }
  if {![$inst swapMaster $new]} {
    error "ECO: $name could not take $new_name"
  }
  puts "ECO: $name [$old getName] -> $new_name"
}
puts "ECO: [expr {[llength $swaps] / 2}] swaps"
