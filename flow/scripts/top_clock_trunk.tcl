# CLOCK TRUNK OF THE TOP
# The trunk runs from the clock port along the south ring to the middle of the spine, up the spine to
# the channel, and splits there into a west arm, an east arm and the taps of the top's own branches.
# Each arm ends in one buffer midway between the clock pins of the two slices on its side. The tree
# builder then builds only below the taps and the clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(HBF_CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(HBF_CLOCK_TAP_BUFFER)]
set spacing [expr {$::env(HBF_CLOCK_TRUNK_SPACING) * $dbu}]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_mterms {master} {
  set input {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  list $input $output
}

# One buffer at a place, between two nets. Its output net is made here and returned.
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [signal_mterms $master] input output
  [$buffer findITerm $input] connect $input_net
  [$buffer findITerm $output] connect $net
  set half_width [expr {[$master getWidth] / 2}]
  $buffer setLocation [expr {round($x) - $half_width}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk_cells $name
  return $net
}

# Repeaters along a path of corner points, evenly spaced and never further apart than the spacing,
# the last at the end of the path.
proc add_repeaters {prefix master spacing points input_net} {
  set legs {}
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / double($spacing))))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set way [expr {$length * $index / double($count)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      set share [expr {$size > 0 ? min(1.0, $way / double($size)) : 1.0}]
      set x [expr {$x0 + ($x1 - $x0) * $share}]
      set y [expr {$y0 + ($y1 - $y0) * $share}]
      set way [expr {$way - $size}]
      if {$way <= 0} break
    }
    set net [add_buffer ${prefix}_$index $master $x $y $net]
  }
  return $net
}

# CLOCK SOURCE AND SINKS
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]]
set clock_net [$clock_port getNet]
set slice_pins {}
set top_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend top_pins $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "expected the clock pins of four slices on [$clock_net getName], found [llength $slice_pins]"
}

# FLOORPLAN
# The spine lies between the west and east slices, the channel between the south and north ones, and
# the south ring below the south slices.
set die [$block getDieArea]
lassign [box_center $die] die_x die_y
set spine_west [$die xMin]
set spine_east [$die xMax]
set channel_south [$die yMax]
set channel_north [$die yMin]
set ring_top [$die yMax]
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  lassign [box_center $box] x y
  if {$x < $die_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  if {$y < $die_y} {
    set channel_south [expr {min($channel_south, [$box yMax])}]
    set ring_top [expr {min($ring_top, [$box yMin])}]
  } else {
    set channel_north [expr {max($channel_north, [$box yMin])}]
  }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]
set channel_y [expr {($channel_south + $channel_north) / 2}]
set ring_y [expr {([$die yMin] + $ring_top) / 2}]
lassign [box_center [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y

# TRUNK
set ::clock_trunk_cells {}
set root_net [add_buffer clktrunk_root $trunk_master $port_x $ring_y $clock_net]
foreach iterm [concat $slice_pins $top_pins] {
  $iterm disconnect
}
set split_net [add_repeaters clktrunk $trunk_master $spacing [list $port_x $ring_y $spine_x $ring_y $spine_x $channel_y] $root_net]

# ARMS
# Both slices of a side hang on the last buffer of their arm, which stands between their clock pins.
foreach side {west east} {
  set pins {}
  foreach iterm $slice_pins {
    lassign [box_center [$iterm getBBox]] x y
    if {($side eq "west") == ($x < $spine_x)} {
      lappend pins $iterm
      set arm_x $x
    }
  }
  set arm_net [add_repeaters clkarm_$side $trunk_master $spacing [list $spine_x $channel_y $arm_x $channel_y] $split_net]
  foreach iterm $pins {
    $iterm connect $arm_net
  }
  set ::clock_arm_nets($side) [$arm_net getName]
}

# TAPS OF THE TOP
# The top's own branches start after the split. Registers on the free clock west and east of the spine
# hang on a tap at the end of their arm, beside the slice clock pins, and share the arm's wire with
# the slices. Those in the spine hang on a tap beside the split, as does each clock gate. The tree
# builder builds below the register taps and below each gate, and each tap is delayed after that to
# meet the slices' registers.
set register_pins {}
set gate_pins {}
foreach iterm $top_pins {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend register_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}
set tree_nets {}
set ::clock_taps {}
foreach side {west spine east} {
  if {$side eq "spine"} {
    set tap_net [add_buffer clktap_spine $tap_master $spine_x $channel_y $split_net]
  } else {
    set arm_net [$block findNet $::clock_arm_nets($side)]
    foreach iterm [$arm_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arm_end [$iterm getInst]
      }
    }
    lassign [$arm_end getLocation] x y
    set tap_net [add_buffer clktap_$side $tap_master $x $y $arm_net]
  }
  set count 0
  foreach iterm $register_pins {
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {$side eq [expr {$x < $spine_west ? "west" : $x > $spine_east ? "east" : "spine"}]} {
      $iterm connect $tap_net
      incr count
    }
  }
  lappend tree_nets [$tap_net getName]
  lappend ::clock_taps clktap_$side
  puts "$count registers on clktap_$side"
}
set gates 0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set name clktap_gate_[incr gates]
  $iterm connect [add_buffer $name $tap_master $spine_x $channel_y $split_net]
  lappend ::clock_taps $name
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
  puts "[$gate getName] on $name"
}

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
set ::clock_tree_nets $tree_nets

puts [format "Clock trunk: %d buffers of %s from (%.1f, %.1f) to the split at (%.1f, %.1f), %d registers and %d clock gates on the taps" \
  [llength $::clock_trunk_cells] [$trunk_master getName] [expr {$port_x / double($dbu)}] [expr {$ring_y / double($dbu)}] \
  [expr {$spine_x / double($dbu)}] [expr {$channel_y / double($dbu)}] [llength $register_pins] [llength $gate_pins]]
