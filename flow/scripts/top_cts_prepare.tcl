# CLOCK WIRES
# The platform takes clock wires at 51 ohm/um, while the tree is routed on M4 and up. The tree is
# planned with the values of M5 (19 ohm/um), or it would buffer the long trunk far too often.
set_wire_rc -clock -layer M5

# CODEBOOK CLOCK PINS
# The tree builder puts SRAMs on one macro tree with the slices, which clocked them well ahead of
# the registers around them. Their clock pins are taken off the clock here and hung on the register
# tree once it stands (top_cts_repair.tcl).
set ::codebook_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set pin [$inst findITerm clk]
    lappend ::codebook_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Took [llength $::codebook_clock_pins] codebook clock pins off the clock for the tree"

# TRUNK
source [file join [file dirname [info script]] top_clock_trunk.tcl]
