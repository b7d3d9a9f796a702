# REPAIR ON THE ROUTED WIRES
# Sourced after detailed routing. Hold is repaired before routing on estimated wires, and a path
# from a port to its first register can lose most of its margin once the clock wires are routed
# (the slice's scan_in[3] went from +10.3 ps after global routing to +3.0 ps on the routed
# extraction). The routed wires are therefore extracted, setup paths under HBF_ROUTE_SETUP_MARGIN
# take faster threshold flavours of the same cells, hold is repaired again to HBF_ROUTE_HOLD_MARGIN,
# and only the nets whose cells changed are routed again.
set setup_margin [expr {[info exists ::env(HBF_ROUTE_SETUP_MARGIN)] ? $::env(HBF_ROUTE_SETUP_MARGIN) : 0}]
set hold_margin $::env(HBF_ROUTE_HOLD_MARGIN)

# Setup is judged in the functional mode, because the flow's own mode times scan_en at the
# functional period, which the slices' enable pins miss by design. Hold is judged in the flow's
# mode, which also times scan_en. The port budgets count from the mean clock arrival on the
# routed tree.
proc route_repair_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    set ::env(SIGNOFF_MODE) func
  } else {
    unset -nocomplain ::env(SIGNOFF_MODE)
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc $::env(HBF_SDC_FILE)
}

proc route_repair_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_worst_slack -max
  report_worst_slack -min
}

proc route_repair_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc route_repair_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set block [ord::get_db_block]
set start_pins [route_repair_pins $block]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [$inst getMaster]
}
define_process_corner -ext_model_index 0 X
route_repair_mode func
route_repair_extract 5_2_route_start
global_route -start_incremental

# NEEDLESS HOLD BUFFERS
# Hold buffers inserted before routing can be needless on the routed wires, and the setup repair
# keeps them. On each path under the setup margin, from the endpoint back, a hold buffer (named
# hold* by the repair) with one load is taken out while the hold slack through it, less its
# delay at the fast corner and 2 ps for the longer wire, stays at the hold margin or above.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
  -endpoint_path_count 1] {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  lappend candidates [get_full_name [$path_end pin]] $names
}
set removed 0
foreach {endpoint names} $candidates {
  foreach name $names {
    if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay - 2.0 >= $hold_margin} {
      remove_buffers [get_cells $name]
      incr removed
    }
  }
}
puts "Route repair: $removed hold buffers taken out"

# SETUP
# A threshold swap keeps the cell's size and pins, so the routing stands. HBF_REPAIR_OPTIONS holds
# the router's own options that keep a repair to the failing paths.
set repair_options [expr {[info exists ::env(HBF_REPAIR_OPTIONS)] ? $::env(HBF_REPAIR_OPTIONS) : ""}]
if {$setup_margin > 0} {
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" {*}$repair_options
}

# HOLD
# Each register pin under the hold margin gets buffers right before it, one at a time, each placed
# at the register, while the pin's setup slack keeps the setup margin. Left to the flow's own
# repair, the routed design took some 200 buffers and 500 resized cells for ten pins, and a buffer
# hung on a long wire cost one scan input its setup. The layout cannot be extracted while nets wait
# for their routes, so the routed extraction is read again. It leaves a net joined by a removed
# buffer with the wires of one of its two parts.
route_repair_mode flow
read_spef $::env(RESULTS_DIR)/5_2_route_start.spef
set hold_cell $::env(HBF_ROUTE_HOLD_BUFFER)
set microns [expr {double([$block getDbUnitsPerMicron])}]
set late {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![get_property $pin is_port]} {
    lappend late [get_full_name $pin]
  }
}
set inserted 0
foreach name $late {
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < 4 && [get_property $pin slack_min] < $hold_margin} {incr step} {
    set setup [get_property $pin slack_max]
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name hold_route]
    if {[get_property $pin slack_max] < min($setup, $setup_margin)} {
      remove_buffers [get_cells [get_full_name $buffer]]
      break
    }
    incr inserted
  }
  puts [format "Route repair: %s hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] \
    [get_property $pin slack_max]]
}
puts "Route repair: $inserted hold buffers for [llength $late] pins"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_master [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# A net is routed again when a cell on it is new, or has a master of another size or other pins.
set moved_pins [dict create]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    continue
  }
  set old [dict get $start_master $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[route_repair_shapes $old] eq [route_repair_shapes $new]} {
    incr swaps
  } else {
    dict set moved_pins $name 1
  }
}
set changed 0
foreach {name pins} [route_repair_pins $block] {
  set same [expr {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins}]
  foreach pin $pins {
    if {[dict exists $moved_pins [lindex $pin 0]]} {
      set same 0
    }
  }
  if {$same} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: $swaps cells keep their size and pins, [dict size $moved_pins] do not"
puts "Route repair: $changed nets changed"
global_route -end_incremental
if {$changed > 0} {
  detailed_route {*}$::all_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
  }
}

route_repair_extract 5_2_route_repaired
route_repair_mode func
read_spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
report_worst_slack -max
report_worst_slack -min
route_repair_mode flow
