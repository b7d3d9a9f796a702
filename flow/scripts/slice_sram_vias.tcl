# SRAM SUPPLY VIAS OF ONE CUT ROW
# The grid generator joins each M5 strap to an SRAM supply pin with a via whose M4 pad fills the
# crossing: 0.216 um by the pin's full height of 0.096 um. Inside the slice that pad lies on the SRAM
# pin, but the SRAM has no layout, so at the top, where the slice is a drawn cell, each pad stands
# alone, and 0.096 um is an even multiple of M4's minimum width of 0.024 um (rule M4.W.3). Each such
# via is replaced by one with a single row of cuts and an M4 pad of 0.072 um (three times the
# minimum), set at the foot of the pin, so that the pad stays on the pin and encloses the cut by
# 0.024 um above and below (V4.M4.EN.1 asks 0.011 um). The flow sources this inside a procedure, so
# the scale that um reads is global.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::hbf_dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
proc um {value} {
  return [expr {round($value * $::hbf_dbu)}]
}

set via [odb::dbVia_create $block hbf_sram_via45]
odb::dbBox_create $via $m4 [um -0.108] [um -0.036] [um 0.108] [um 0.036]
odb::dbBox_create $via $v4 [um -0.108] [um -0.012] [um 0.108] [um 0.012]
odb::dbBox_create $via $m5 [um -0.108] [um -0.012] [um 0.108] [um 0.012]

set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set old {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set block_via [$box getBlockVia]
      if {$block_via eq "NULL" || ![string match via4_5_216_96_* [$block_via getName]]} {
        continue
      }
      lappend old $box
    }
    foreach box $old {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] + [um 0.036]}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via $x $y $type
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "no SRAM supply via of the grid was found to replace"
}
puts "slice_sram_vias: $replaced SRAM supply vias replaced by hbf_sram_via45"
