# INPUTS
set level $::env(HBF_LEVEL)
set stage $::env(HBF_STAGE)
set odb $::env(HBF_ODB)
if {![file exists $odb]} {
  puts "FAIL utilization $level $stage: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL utilization $level $stage: $odb holds no design"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc area {dx dy} {
  return [expr {double($dx) * $dy / $::dbu / $::dbu}]
}

# AREAS
# Fill and decap cells are spacers and do not count. Taps stay in, as in the plan's sizing.
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$master getWidth] [$master getHeight]]}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area [$master getWidth] [$master getHeight]]}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization $level $stage: no core or no cells in $odb"
  exit 1
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set text [format "utilization %s %s: %.1f%% of a %.0f um2 core (%d cells, %.0f um2, and %d macros, %.0f um2), cells %.1f%% of the core outside macros" \
  $level $stage $utilization $core_area $cells $cell_area $macros $macro_area $free]
if {![info exists ::env(HBF_TARGET)] || $::env(HBF_TARGET) eq ""} {
  puts "ok   $text, no target"
  exit 0
}
set target $::env(HBF_TARGET)           ;# percent
set tolerance $::env(HBF_TOLERANCE)     ;# points
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL %s, target %.0f%% within %.1f points" $text $target $tolerance]
  exit 1
}
puts [format "ok   %s, target %.0f%% within %.1f points" $text $target $tolerance]
exit 0
