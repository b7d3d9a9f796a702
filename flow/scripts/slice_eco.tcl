# FUNCTIONAL ECO ON THE ROUTED SLICE
# Runs as a step of its own between the routed database of the frozen design (6_0_start.odb, a copy
# of its final database) and the flow's final report. HBF_ECO_PATCH names the lists that
# eco_cones.py derived from the patched RTL's synthesis: the changed registers with their new
# next-state nets, the cells of their new cones with their connections, and the cells left dead.
# Only new cells are placed. Every other cell is locked while the placer legalizes them, and only the
# nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
# The flow's barred cells (weak sizes, flops without a scan twin) stay barred in the ECO's repairs.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(HBF_ECO_PATCH)
puts "ECO: [llength $eco_registers] registers, [llength $eco_cells] cells to add, [llength $eco_dead] to remove"

# START
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match "eco_*" $name]} {
      error "ECO: the patch reads $name, which the database does not have"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [eco_net $net_name]
  $iterm connect $net
  lappend ::eco_touched $net_name
}

set eco_touched {}

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master_name connections
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name is already in the database"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    eco_connect $inst {*}$connection
  }
}

# CHANGED REGISTERS
foreach entry $eco_registers {
  lassign $entry name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_touched [$old getName]
  }
  $iterm disconnect
  eco_connect $inst D $net_name
}

# DEAD CELLS
set removed 0
foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal]} {
      lappend eco_touched [$net getName]
    } elseif {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![$other isOutputSignal]} {
          error "ECO: $name drives [[$other getInst] getName], which stays"
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "ECO: removed $removed cells"
global_connect

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, in rounds, since a cell deep in a
# cone connects only to new cells at first. The placer then legalizes them around the locked rest.
set new_insts {}
foreach cell $eco_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
# A cell that drives a changed register goes beside it, where the removed driver stood.
set unplaced {}
foreach inst $new_insts {
  set beside ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getMTerm] getName] eq "D" && [[$other getInst] isPlaced]} {
        set beside [$other getInst]
      }
    }
  }
  if {$beside eq ""} {
    lappend unplaced $inst
    continue
  }
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new cells connect to no placed cell"
}

# Every cell of the start is locked, so only new cells move. A repair given as STEP runs with the
# start's cells locked too.
proc eco_legalize {{step ""}} {
  upvar #0 start_master start_master
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_master($name)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$step ne ""} {
    uplevel #0 $step
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize

# TIMING OF THE NEW CONES
# The routed design meets setup by 16 ps or more on placement estimates, so the repair works on
# the paths that the patch slowed. Hold is repaired to 5 ps, below the start's least hold slack on
# the same estimates, for the same reason. Each repair changes only cells of failing paths
# (-few_cells), where by default the repair sizes every cell of the design again before routing.
# Aimed past 0 ps from the start, the repair judged the target out of reach and changed nothing, so
# it first repairs to 0 ps and then aims 30 ps further, for the routes to come. The setup repair
# places the cells that it sizes up again, and their neighbours make room.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
eco_legalize {repair_design -match_cell_footprint}
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0 -few_cells
eco_legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -few_cells
eco_legalize
estimate_parasitics -placement
eco_legalize {repair_timing -hold -hold_margin 5 -few_cells -match_cell_footprint -skip_cell_moves}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Nets of every new or resized cell are routed again.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]} {
    continue
  }
  if {[info exists start_master($name)]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend eco_touched [$net getName]
    }
  }
}
puts "ECO: $added cells added, $resized resized, [llength $eco_dead] removed"

# ROUTING
# Nets whose pins changed lose their wires, and the incremental global route gives them new guides.
set wired 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "ECO: [llength [lsort -unique $eco_touched]] nets touched, $wired wires removed"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "ECO: antenna violations remain after three repairs"
}

# THRESHOLD SWAPS ON THE EXTRACTED WIRES
# Extracted, the paths that the patch slowed read a few ps worse than on the estimates, and the
# slice's timing views are written from this extraction. Cells on paths under 8 ps swap to a faster
# threshold flavour, which keeps their size and pins, so the routing stands.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_worst_slack -max
repair_timing -setup -setup_margin 8 -few_cells -sequence "vt_swap"
report_worst_slack -max
report_worst_slack -min

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
