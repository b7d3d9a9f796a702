set block [ord::get_db_block]
set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $::dbu}]
set ::die_height [expr {double([$die dy]) / $::dbu}]
set ring $::env(HBF_RING)
set ::pitch $::env(HBF_PIN_PITCH)

set ::bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    if {![dict exists $::bus_width $base] || [dict get $::bus_width $base] <= $bit} {
      dict set ::bus_width $base [expr {$bit + 1}]
    }
  }
}

# Bits of slice k sit at k*W to k*W+W-1 of a bus, and a slice port of width one is a scalar. Only
# the first 64 scan bits belong to slices.
proc slice_of {port} {
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    return {}
  }
  set per_slice [expr {$base in {scan_in scan_out} ? 16 : [dict get $::bus_width $base] / 4}]
  set index [expr {$bit / $per_slice}]
  if {$index > 3} {
    return {}
  }
  set slice_bit [expr {$bit % $per_slice}]
  set slice_pin [expr {$per_slice == 1 ? $base : "${base}\[$slice_bit\]"}]
  return [list $index $slice_pin]
}

proc slice_pin_centre {index pin} {
  set inst [[ord::get_db_block] findInst u_slice_$index]
  set box [[$inst findITerm $pin] getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Places pins along one edge at their wanted positions, in order, at least one pitch apart and
# on the layer's tracks.
proc place_edge {edge layer wanted low high} {
  global pitch die_width die_height dbu
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [lsort -integer [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]]
  set order [lsort -real -index 1 $wanted]
  set count [llength $order]
  set places {}
  set last -1e9
  foreach item $order {
    set last [expr {max([lindex $item 1], $last + $pitch, $low)}]
    lappend places $last
  }
  set next 1e9
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $places $i], $next - $pitch, $high)}]
    lset places $i $next
  }
  if {[lindex $places 0] < $low} {
    utl::error FLW 20 "$count pins do not fit on the $edge edge at a pitch of $pitch um"
  }
  foreach item $order place $places {
    set at [lsearch -bisect -integer $tracks [expr {round($place * $dbu)}]]
    set along [expr {[lindex $tracks [expr {max($at, 0)}]] / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name [lindex $item 0] -layer $layer -location $location -force_to_die_boundary
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# A scan input that feeds a segment of the top's flops ahead of its slice stands below the segment's
# first flop, and the other scan ports below their slice pins.
proc segment_start_x {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      return [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
    }
  }
  return {}
}

# Ports of slice k take the height (west, east) or the offset (south) of the same pin on slice k.
# Ports of a slice in the other column start at the die corner of the slice's row, so that their
# nets run in the south ring (row 0) or the north ring (row 1).
proc slice_wanted {pattern edge} {
  global die_height pitch
  set wanted {}
  set rank {0 0 0 0}
  foreach port [ports_matching $pattern] {
    lassign [slice_of $port] index pin
    if {$index eq ""} {
      continue
    }
    lassign [slice_pin_centre $index $pin] x y
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    if {$edge eq "south"} {
      set start [segment_start_x $port]
      lappend wanted [list $port [expr {$start eq "" ? $x : $start}]]
    } elseif {($edge eq "west") == ($column == 0)} {
      lappend wanted [list $port $y]
    } else {
      set step [expr {[lindex $rank $index] * $pitch}]
      lset rank $index [expr {[lindex $rank $index] + 1}]
      lappend wanted [list $port [expr {$row ? $die_height - 1.0 - $step : 1.0 + $step}]]
    }
  }
  return $wanted
}

proc spread {ports from to} {
  set wanted {}
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set i 0
  foreach port $ports {
    lappend wanted [list $port [expr {$from + $i * $step}]]
    incr i
  }
  return $wanted
}

set slice_width [expr {double([[[$block findInst u_slice_0] getMaster] getWidth]) / $::dbu}]
set spine_west [expr {$ring + $slice_width}]
set spine_east [expr {$::die_width - $ring - $slice_width}]
set spine_middle [expr {($spine_west + $spine_east) / 2}]

# WEST, LAYER SYMBOLS
place_edge west $::env(HBF_PIN_LAYER_SIDES) [slice_wanted sym_* west] 0.5 [expr {$::die_height - 0.5}]

# EAST, CHAIN SAMPLES
place_edge east $::env(HBF_PIN_LAYER_SIDES) [slice_wanted chain_* east] 0.5 [expr {$::die_height - 0.5}]

# NORTH, STREAM, CODEWORDS AND TIMING
set north_ports [concat [ports_matching chs_*] [ports_matching tmg_*] [ports_matching cw_*]]
place_edge north $::env(HBF_PIN_LAYER_ENDS) \
  [spread $north_ports [expr {$spine_west + 2}] [expr {$spine_east - 2}]] \
  $spine_west $spine_east

# SOUTH, CLOCK, RESET AND SCAN
# The clock enters at the south-west corner beside the PLL, under the west end of the south ring.
# The top's own chains, scan_en and rst_n stand at the foot of the spine, beside the reset pipeline.
set south [slice_wanted scan_* south]
lappend south [list clk_core [expr {$ring / 2.0}]]
set spine_ports [list rst_n scan_en]
foreach port [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  if {[slice_of $port] eq ""} {
    lappend spine_ports $port
  }
}
set half [expr {[llength $spine_ports] * $::pitch / 2}]
set south [concat $south [spread $spine_ports [expr {$spine_middle - $half}] [expr {$spine_middle + $half}]]]
place_edge south $::env(HBF_PIN_LAYER_ENDS) $south 0.5 [expr {$::die_width - 0.5}]

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 21 "ports without a planned edge: [lrange $unplaced 0 9]"
}
