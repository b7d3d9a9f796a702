# DIE FROM THE SLICE OUTLINE
# Two slice rows, the channel between them and the ring on both sides set the height, and the
# outline ratio sets the width. Both are rounded up to whole rows and sites.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set slice_master [[ord::get_db] findMaster hbf_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 1 "no hbf_slice abstract is loaded"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set ring $::env(HBF_RING)
set channel $::env(HBF_CHANNEL)
set rows [expr {int(ceil((2 * $slice_height + $channel + 2 * $ring) / $row_height - 1e-6))}]
set die_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($::env(HBF_ASPECT) * $die_height / $site_width - 1e-6))}]
set die_width [expr {$sites * $site_width}]
set spine [expr {$die_width - 2 * $slice_width - 2 * $ring}]

# Rows stop one row short of the die, so that the pins and the outermost rail keep apart.
set core_x [expr {4 * $site_width}]
set core_y $row_height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
utl::info FLW 2 [format "slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
  $slice_width $slice_height $die_width $die_height $spine]

# BARRED CELLS
# The floorplan stage sizes cells before the flow bars any of its own.
set_dont_use $::env(DONT_USE_CELLS)

# SETTINGS OF THE TOOL
# Settings that only one place-and-route tool knows stand apart, and are kept in the design.
if {[info exists ::env(HBF_TOOL_SETTINGS)]} {
  source $::env(HBF_TOOL_SETTINGS)
}
