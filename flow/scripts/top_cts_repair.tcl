source [file join [file dirname [info script]] top_clock_arrivals.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# CODEBOOK CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, a copy of the leaf buffer of the nearest register that no clock
# gate stands ahead of, fed from the same branch. Hung on that leaf itself, the SRAM clock pin slowed
# the leaf's register clock pins to 81 ps of slew at the typical corner, against 60.
proc ungated_leaf {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [ungated_leaf $net]
  }
  if {[dict get $leaves $name]} {
    dict lappend ungated $name [$inst getLocation]
  }
}
set index 0
foreach entry $::codebook_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_place {}
  set distance 1e18
  dict for {leaf places} $ungated {
    foreach place $places {
      set gap [expr {abs([lindex $place 0] - $px) + abs([lindex $place 1] - $py)}]
      if {$gap < $distance} {
        set distance $gap
        set best $leaf
        set best_place $place
      }
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf for $name"
  }

  set leaf_net [$block findNet $best]
  set leaf_driver {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "leaf $best of $name has no driving cell"
  }
  set branch {}
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }

  set master [$leaf_driver getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_codebook_$index]
  set net [odb::dbNet_create $block clknet_codebook_$index]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $branch
    } else {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  [$inst findITerm clk] connect $net
  $buffer setLocation [lindex $best_place 0] [lindex $best_place 1]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s (%s) beside %s, %.1f um from its nearest register" $name \
    [$buffer getName] [$master getName] [$leaf_driver getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# BOUNDARY BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(HBF_SDC_FILE)
estimate_parasitics -placement

# TAP DELAY
# The repair goes on with the flow's own wire values, as every other stage does.
source [file join [file dirname [info script]] top_clock_balance.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(HBF_SDC_FILE)
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency -include_internal_latency
puts [report_top_clock_arrivals]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
