source [file join [file dirname [info script]] top_clock_arrivals.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# CODEBOOK CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the nearest register that no clock gate stands ahead of.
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
foreach entry $::codebook_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance 1e18
  dict for {leaf places} $ungated {
    foreach place $places {
      set gap [expr {abs([lindex $place 0] - $px) + abs([lindex $place 1] - $py)}]
      if {$gap < $distance} {
        set distance $gap
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf for $name"
  }
  [$inst findITerm clk] connect [$block findNet $best]
  puts [format "%s/clk on %s, %.1f um from its nearest register" $name $best \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# BOUNDARY BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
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
