# GLOBAL ROUTE OF THE PLACEMENT
read_db $::env(HBF_ODB)
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set report_dir [file dirname $::env(HBF_REPORT)]
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion_gcells.rpt

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# CORRIDORS
# Over a slice only M7 is free, and it runs north to south, so every east-west net passes one of
# the channels or the rings. Each corridor is cut across at every 2 um of its length.
proc slice_box {index} {
  return [[[ord::get_db_block] findInst u_slice_$index] getBBox]
}
set corridors {}
foreach {name south north column} {
  west_channel 0 1 0
  east_channel 2 3 2
} {
  lappend corridors [list $name [[slice_box $column] xMin] [[slice_box $south] yMax] \
    [[slice_box $column] xMax] [[slice_box $north] yMin]]
}
foreach column {0 2} side {west east} {
  set box [slice_box $column]
  lappend corridors [list south_ring_$side [$box xMin] [$die yMin] [$box xMax] [[slice_box $column] yMin]]
  lappend corridors [list north_ring_$side [$box xMin] [[slice_box [expr {$column + 1}]] yMax] [$box xMax] [$die yMax]]
}

set bin [expr {2 * $dbu}]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] &&
      [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} {
    lappend horizontal [$layer getName]
  }
}

# NETS ACROSS EACH CUT, BY LAYER
set crossings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set seen [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $horizontal} continue
    set box [$guide getBox]
    foreach corridor $corridors {
      lassign $corridor name x1 y1 x2 y2
      if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
      set first [expr {max(0, ([$box xMin] - $x1 + $bin / 2) / $bin)}]
      set last [expr {min(($x2 - $x1) / $bin, ([$box xMax] - $x1 - $bin / 2 - 1) / $bin)}]
      for {set cut $first} {$cut <= $last} {incr cut} {
        dict set seen "$name $layer $cut" 1
      }
    }
  }
  foreach key [dict keys $seen] {
    dict incr crossings $key
  }
}

# GCELLS THAT THE ROUTER LEFT OVER CAPACITY
set overflowed [dict create]
if {[file exists $report_dir/congestion_gcells.rpt]} {
  set channel [open $report_dir/congestion_gcells.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> gx1 gy1 gx2 gy2]} {
      set cx [expr {($gx1 + $gx2) / 2 * $dbu}]
      set cy [expr {($gy1 + $gy2) / 2 * $dbu}]
      foreach corridor $corridors {
        lassign $corridor name x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          dict incr overflowed $name
        }
      }
    }
  }
  close $channel
}

# REPORT
set out [open $::env(HBF_REPORT) w]
puts $out [format "%-16s %-5s %8s %8s %8s %8s %9s" corridor layer tracks derated worst mean overflow]
foreach corridor $corridors {
  lassign $corridor name x1 y1 x2 y2
  set cuts [expr {($x2 - $x1) / $bin}]
  foreach layer $horizontal {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $y1 && $y < $y2} {
        incr tracks
      }
    }
    set derated [expr {int($tracks * (1.0 - [dict get $::hbf_layer_adjustment $layer]))}]
    set worst 0
    set total 0
    for {set cut 0} {$cut < $cuts} {incr cut} {
      set count [expr {[dict exists $crossings "$name $layer $cut"] ? [dict get $crossings "$name $layer $cut"] : 0}]
      set worst [expr {max($worst, $count)}]
      incr total $count
    }
    puts $out [format "%-16s %-5s %8d %8d %8d %8.1f %9d" $name $layer $tracks $derated $worst \
      [expr {double($total) / max($cuts, 1)}] [expr {max(0, $worst - $derated)}]]
  }
  set gcells [expr {[dict exists $overflowed $name] ? [dict get $overflowed $name] : 0}]
  puts $out [format "%-16s %-5s %44s" $name all "$gcells gcells over capacity"]
}
close $out
puts [read [open $::env(HBF_REPORT)]]
