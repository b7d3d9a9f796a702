set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ring $::env(HBF_RING)
set channel $::env(HBF_CHANNEL)

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc set_halo {inst margin} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {round($margin * $dbu)}]
  odb::dbBox_create $inst $width $width $width $width
}

# SLICES
# Slice k sits in column k / 2 (west, east) and row k % 2 (south, north). The north row is mirrored
# about the x axis, so that every slice turns its north edge to the channel and its apply bands to
# the die edge.
set slices [instances_of hbf_slice]
if {[llength $slices] != 4} {
  utl::error FLW 10 "expected four hbf_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set spine_west [expr {$ring + $slice_width}]
set spine_east [expr {$die_width - $ring - $slice_width}]

foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$column ? $spine_east : $ring}]
  set y [expr {$ring + $row * ($slice_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$row ? "MX" : "R0"}]
  set_halo $inst $::env(HBF_SLICE_HALO)
  $inst setPlacementStatus FIRM
}

# CODEBOOKS
# Both stand against the spine's sides just north of the channels, with their pin edges turned to
# each other, so the beam controller's read and write logic fills the gap between them.
set codebooks [instances_of fakeram7_256x256]
if {[llength $codebooks] != 2} {
  utl::error FLW 11 "expected two fakeram7_256x256 instances, found [llength $codebooks]"
}
set sram_master [[lindex $codebooks 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set clearance [expr {$::env(HBF_SLICE_HALO) + $::env(HBF_SRAM_HALO)}]
set sram_y [expr {$ring + $slice_height + $channel + $clearance}]
lassign $codebooks west_sram east_sram
place_macro -macro_name [$west_sram getName] -location [list [expr {$spine_west + $clearance}] $sram_y] \
  -orientation MY
place_macro -macro_name [$east_sram getName] \
  -location [list [expr {$spine_east - $clearance - $sram_width}] $sram_y] -orientation R0
foreach inst $codebooks {
  set_halo $inst $::env(HBF_SRAM_HALO)
  $inst setPlacementStatus FIRM
}

# CHANNEL AND RING KEEP-OUTS
# The channels and the rings beside the slices carry every east-west net past them, so placement
# keeps its cells out and leaves the lower horizontal tracks to those nets. The keep-outs are soft:
# their rows hold taps and end caps, and repair may still put repeaters there.
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set channel_south [expr {$ring + $slice_height}]
set channel_north [expr {$channel_south + $channel}]
foreach {x1 x2} [list $ring $spine_west $spine_east [expr {$die_width - $ring}]] {
  soft_blockage $x1 $channel_south $x2 $channel_north
  soft_blockage $x1 0 $x2 $ring
  soft_blockage $x1 [expr {$die_height - $ring}] $x2 $die_height
}
