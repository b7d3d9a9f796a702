# PLAN
set plans {
  hbf_slice {
    utilization {cells_and_macros 0.57 0.70}
    top_layer M6
    sides {sym_* west chain_* east * north}
    orientations {fakeram_256x128 {R180 MX}}
    chains {count 16 max_flops 700}
    keep_outs {}
  }
  hbf_top {
    utilization {cells 0.02 0.60}
    top_layer M7
    sides {clk_core south rst_n south scan_* south sym_* west chain_* east chs_* north cw_* north tmg_* north}
    orientations {hbf_slice {R0 MX R0 MX} fakeram7_256x256 {MY R0}}
    chains {count 72 max_flops 700 slice_chains 16}
    keep_outs {west_channel east_channel south_ring_west south_ring_east north_ring_west north_ring_east}
  }
}

# A corridor may fill at most half of its horizontal tracks. The rest is left to pin access, the
# rails and nets that the estimate below puts in a neighbouring corridor.
set track_share 0.5

# INPUTS
# HBF_LEVEL names the level, HBF_ODB or HBF_DEF the layout. A DEF is read with the LEFs that the
# level's config.mk lists, and every setting comes through the flow's own make.
set level $::env(HBF_LEVEL)
if {![dict exists $plans $level]} {
  puts "FAIL floorplan: no plan for level $level"
  exit 1
}
set plan [dict get $plans $level]
set root [expr {[info exists ::env(HBF_ROOT)] ? $::env(HBF_ROOT) : [file normalize [file join [file dirname [info script]] ..]]}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# FLOW SETTINGS
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TECH_LEF SC_LEF ADDITIONAL_LEFS
  HBF_RING HBF_SLICE_CHAIN_FLOPS}
set targets {}
foreach name $names {
  lappend targets print-$name
}
set config [file join $root flow $level config.mk]
if {[catch {exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config {*}$targets 2>@1} text]} {
  puts "FAIL settings: make could not read $config: $text"
  exit 1
}
set settings [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
proc setting {name} {
  return [dict get $::settings $name]
}

# LAYOUT
if {[info exists ::env(HBF_ODB)]} {
  read_db $::env(HBF_ODB)
} else {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $::env(HBF_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
lassign [dict get $plan utilization] kind low high
set cell_area 0.0
set macro_area 0.0
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box getDX] + 2 * $halo_x}]] * [um [expr {[$box getDY] + 2 * $halo_y}]]}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$kind eq "cells_and_macros"} {
  set bare 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set bare [expr {$bare + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set utilization [expr {($cell_area + $bare) / $core_area}]
  set what "cells, taps and macros over the core"
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set what "cells and taps over the core outside the macros and their halos"
}
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% (%s) is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] $what \
    [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%% (%s), within %.0f%% to %.0f%%" [expr {100 * $utilization}] $what \
    [expr {100 * $low}] [expr {100 * $high}]]
}

# HALOS
# No row may reach into a macro's halo, so that no cell stands against its pins.
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x + 1}]
  set y1 [expr {[$box yMin] - $halo_y + 1}]
  set x2 [expr {[$box xMax] + $halo_x - 1}]
  set y2 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      lappend crowded [$inst getName]
      break
    }
  }
}
if {[llength $macros] == 0} {
  fail "halos: the layout holds no macro"
} elseif {[llength $crowded]} {
  fail "halos: rows reach into the halo of [join $crowded {, }]"
} else {
  pass "halos: rows keep [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um from all [llength $macros] macros"
}

# TOP CORRIDORS
# Channels lie between the rows of slices and rings between the slices and the die edge, each over
# the width of one column of slices.
proc slice_box {index} {
  set inst [[ord::get_db_block] findInst u_slice_$index]
  if {$inst eq "NULL"} {
    return {}
  }
  return [$inst getBBox]
}
set corridors {}
if {[llength [dict get $plan keep_outs]]} {
  foreach {side south north} {west 0 1 east 2 3} {
    set low_box [slice_box $south]
    set high_box [slice_box $north]
    if {$low_box eq "" || $high_box eq ""} {
      fail "corridors: u_slice_$south or u_slice_$north is missing"
      continue
    }
    set x1 [$low_box xMin]
    set x2 [$low_box xMax]
    dict set corridors ${side}_channel [list $x1 [$low_box yMax] $x2 [$high_box yMin]]
    dict set corridors south_ring_$side [list $x1 [$die yMin] $x2 [$low_box yMin]]
    dict set corridors north_ring_$side [list $x1 [$high_box yMax] $x2 [$die yMax]]
  }
}

# KEEP-OUTS
# Each corridor must lie under placement blockages along at least 90% of its length.
foreach name [dict get $plan keep_outs] {
  if {![dict exists $corridors $name]} continue
  lassign [dict get $corridors $name] x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= $y1 + $halo_y && [$box yMax] >= $y2 - $halo_y} {
      set covered [expr {$covered + max(0, min($x2, [$box xMax]) - max($x1, [$box xMin]))}]
    }
  }
  set share [expr {double($covered) / ($x2 - $x1)}]
  if {$share < 0.9} {
    fail [format "keep-out: %s is covered along %.0f%% of its length" $name [expr {100 * $share}]]
  } else {
    pass [format "keep-out: %s covered along %.0f%% of its length" $name [expr {100 * $share}]]
  }
}

# PIN SIDES
set sides [dict get $plan sides]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set at {}
  if {[$box xMin] <= [$die xMin]} { lappend at west }
  if {[$box xMax] >= [$die xMax]} { lappend at east }
  if {[$box yMin] <= [$die yMin]} { lappend at south }
  if {[$box yMax] >= [$die yMax]} { lappend at north }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {$side ni $at} {
        lappend wrong "$name on [expr {[llength $at] ? [join $at /] : {no edge}}], planned $side"
      }
      break
    }
  }
  incr counted
}
if {$level eq "hbf_top"} {
  set clock [$block findBTerm clk_core]
  if {$clock ne "NULL" && [llength [$clock getBPins]]} {
    set box [[lindex [$clock getBPins] 0] getBBox]
    if {[um [$box xMax]] > [setting HBF_RING] + 1.0} {
      lappend wrong [format "clk_core at x = %.1f um, not at the south-west corner" [um [$box xMin]]]
    }
  }
}
if {[llength $wrong]} {
  fail "pins: [llength $wrong] off their planned side, such as [join [lrange $wrong 0 4] {; }]"
} else {
  pass "pins: all $counted on their planned sides"
}

# MACRO ORIENTATIONS
# Instances of each master are taken in order of their names, and the planned orientations repeat
# over them.
foreach {master_name planned} [dict get $plan orientations] {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] == 0} {
    fail "orientation: no instance of $master_name"
    continue
  }
  set wrong {}
  set index 0
  foreach name [lsort -dictionary [dict keys $found]] {
    set want [lindex $planned [expr {$index % [llength $planned]}]]
    set have [[dict get $found $name] getOrient]
    if {$have ne $want} {
      lappend wrong "$name $have, planned $want"
    }
    incr index
  }
  if {[llength $wrong]} {
    fail "orientation: [join $wrong {; }]"
  } else {
    pass "orientation: [dict size $found] $master_name as planned ([join $planned {, }])"
  }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through the SI pin of each scan flop to its scan_out
# port, across buffers and inverters. At the top, chain 16k+j also passes u_slice_k from scan_in[j]
# to scan_out[j], which counts as the slice's longest chain.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}
proc scan_loads {net} {
  set reached {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend reached [list block "[$inst getName]/$pin"]
      } elseif {$pin eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

set chain_plan [dict get $plan chains]
set count [dict get $chain_plan count]
set max_flops [dict get $chain_plan max_flops]
set per_slice [expr {[dict exists $chain_plan slice_chains] ? [dict get $chain_plan slice_chains] : 0}]
if {$per_slice} {
  set slice_flops [setting HBF_SLICE_CHAIN_FLOPS]
  if {![string is integer -strict $slice_flops]} {
    puts "FAIL settings: HBF_SLICE_CHAIN_FLOPS is '$slice_flops', not a flop count"
    exit 1
  }
}
set slice_ports 0
foreach inst $macros {
  if {$per_slice && [[$inst getMaster] getName] eq "hbf_slice"} {
    incr slice_ports $per_slice
  }
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set longest 0
set shortest 1e9
set broken {}
if {$ports != $count} {
  lappend broken "$ports scan_in ports, planned $count"
}
for {set port 0} {$port < $ports} {incr port} {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {[$scan_in getNet] eq "NULL"} {
    lappend broken "scan_in\[$port\] open"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set passed {}
  set visited [dict create]
  while 1 {
    set reached [scan_loads $net]
    set next [lsearch -all -inline -index 0 $reached flop]
    set blocks {}
    foreach item [lsearch -all -inline -index 0 $reached block] {
      if {[string match {*/scan_in\[*\]} [lindex $item 1]]} {
        lappend blocks $item
      }
    }
    set out [lmap item [lsearch -all -inline -index 0 $reached port] {lindex $item 1}]
    if {[llength $next] == 1 && [llength $blocks] == 0} {
      set inst [lindex $next 0 1]
      if {[dict exists $visited [$inst getName]]} {
        lappend broken "chain $port loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr flops
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $port ends open at [$inst getName]"
        break
      }
    } elseif {[llength $next] == 0 && [llength $blocks] == 1 && $per_slice} {
      # A slice chain counts with the slice's own length and goes on from the matching scan_out pin.
      set want "u_slice_[expr {$port / $per_slice}]/scan_in\[[expr {$port % $per_slice}]\]"
      set pin [lindex $blocks 0 1]
      if {$pin ne $want || [llength $passed]} {
        lappend broken "chain $port enters $pin, planned $want"
        break
      }
      lappend passed $pin
      incr flops $slice_flops
      regexp {^(.*)/scan_in\[(\d+)\]$} $pin -> slice bit
      set net [[[$block findInst $slice] findITerm "scan_out\[$bit\]"] getNet]
      if {$net eq "NULL"} {
        lappend broken "$slice/scan_out\[$bit\] is open"
        break
      }
    } elseif {[llength $next] == 0 && [llength $blocks] == 0 && "scan_out\[$port\]" in $out} {
      break
    } else {
      lappend broken "chain $port forks or stops after $flops flops"
      break
    }
  }
  if {$port < $slice_ports && [llength $passed] == 0} {
    lappend broken "chain $port passes no slice"
  }
  set longest [expr {max($longest, $flops)}]
  set shortest [expr {min($shortest, $flops)}]
  if {$flops == 0} {
    lappend broken "chain $port holds no flop"
  }
  if {$flops > $max_flops} {
    lappend broken "chain $port holds $flops flops"
  }
}
if {[llength $broken]} {
  fail "scan: [llength $broken] faults, such as [join [lrange $broken 0 4] {; }]"
} else {
  set slice_part [expr {$per_slice ? ", each slice chain counted as $slice_flops flops" : ""}]
  pass "scan: $ports chains of $shortest to $longest flops (at most $max_flops)$slice_part"
}

# ROUTING LAYERS
# Signals stay on or below the planned layer, in the settings and in every pin and wire.
set top_layer [dict get $plan top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  lappend high "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "net [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $high]} {
  fail "layers: [join [lrange $high 0 4] {; }]"
} else {
  pass "layers: signals on $top_layer and below"
}

# NETS ACROSS EACH CORRIDOR
# Over a slice only the vertical M7 is free, so a net with pins on both sides of a cut through a
# column of slices runs in one of that column's corridors, taken here as the one nearest the mean
# height of its pins. The count is held against the horizontal tracks inside the corridor.
if {[dict size $corridors]} {
  set horizontal {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
        [$layer getRoutingLevel] >= [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] &&
        [$layer getRoutingLevel] <= $top_level} {
      lappend horizontal $layer
    }
  }
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend points [$inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[llength [$bterm getBPins]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    if {[llength $points] < 2} continue
    foreach side {west east} {
      lassign [dict get $corridors ${side}_channel] x1 y1 x2 y2
      set cut [expr {($x1 + $x2) / 2}]
      set left 0
      set right 0
      set height 0.0
      foreach point $points {
        if {[lindex $point 0] < $cut} { incr left } else { incr right }
        set height [expr {$height + [lindex $point 1]}]
      }
      if {$left == 0 || $right == 0} continue
      set height [expr {$height / [llength $points]}]
      set best {}
      set distance 1e18
      foreach name [list ${side}_channel south_ring_$side north_ring_$side] {
        lassign [dict get $corridors $name] cx1 cy1 cx2 cy2
        set gap [expr {$height < $cy1 ? $cy1 - $height : ($height > $cy2 ? $height - $cy2 : 0)}]
        if {$gap < $distance} {
          set distance $gap
          set best $name
        }
      }
      dict incr counts $best
    }
  }
  dict for {name box} $corridors {
    lassign $box x1 y1 x2 y2
    set tracks 0
    foreach layer $horizontal {
      foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y > $y1 && $y < $y2} {
          incr tracks
        }
      }
    }
    set nets [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set limit [expr {int($track_share * $tracks)}]
    set text [format "cut: %s carries %d nets across its %.1f um against %d tracks (limit %d)" \
      $name $nets [um [expr {$y2 - $y1}]] $tracks $limit]
    if {$nets > $limit} {
      fail $text
    } else {
      pass $text
    }
  }
}

# RESULT
if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] failed"
  exit 1
}
puts "floorplan check of $level: passed"
exit 0
