# APPLY BANDS
# Each apply column is a horizontal band across the whole slice below the SRAM row, column 0 on top,
# so that symbols enter every band at its west end and samples leave at its east end. A strip right
# under the row is left to the coefficient fetch and the slice control. Every cell of a column is
# found by its instance path and held in its band by a region. The placer keeps other cells out of
# the bands and adds the buffers of the placement repairs on a column's nets to its band. The regions
# are released before the clock tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set strip 6.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {($row_bottom - round(($halo + $strip) * $dbu) - [$core yMin]) / $row_height}]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_column\\?\[(\d+)\\?\]\.} [$inst getName] -> column]} {
    dict lappend members $column $inst
  }
}
set columns [dict size $members]
if {$columns == 0} {
  error "no apply column cells found"
}
set height [expr {$rows / $columns * $row_height}]
set top [expr {[$core yMin] + $columns * $height}]

for {set column 0} {$column < $columns} {incr column} {
  set band_top [expr {$top - $column * $height}]
  set region [odb::dbRegion_create $block band_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$band_top - $height}] [$core xMax] $band_top
  set group [odb::dbGroup_create $region band_$column]
  foreach inst [dict get $members $column] {
    $group addInst $inst
  }
  puts "Band $column: [llength [dict get $members $column]] cells, y [expr {($band_top - $height) / double($dbu)}] to [expr {$band_top / double($dbu)}] um"
}
