# PIN SIDES
# Symbols enter on the west edge and samples leave on the east edge, both beside the apply bands below
# the SRAM row. Everything else stands on the north edge near the middle, which faces the channel
# between stacked slices, with clk_core in the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set row_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set band_top [expr {$row_bottom - 2.0}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} continue
  if {[string match sym_* $name]} {
    lappend west $name
  } elseif {[string match chain_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

set middle [expr {$die_width / 2}]
set north_span 40.0
set_io_pin_constraint -pin_names $west -region left:2-$band_top
set_io_pin_constraint -pin_names $east -region right:2-$band_top
set_io_pin_constraint -pin_names $north -region top:[expr {$middle - $north_span}]-[expr {$middle + $north_span}]
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $middle $die_height] -force_to_die_boundary
