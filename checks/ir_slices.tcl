# STATIC DROP OF THE TOP WITH THE SLICES' CURRENT ALONG THEIR PINS
# The sign-off drop analysis draws each slice's current from one node of each M6 supply pin, so it
# runs up to 87 um along a 0.288 um pin that the slice's own M5 straps tap every 2.7 um. Here each
# pin is cut into pieces as long as the top's M7 strap pitch, so that every piece is drawn from where
# the top feeds it. Cells take the power of the sign-off run, each slice that of its own run, and the
# bumps feed the grid.
proc stop {text} {
  puts "FAIL ir-slices $::env(HBF_NET): $text"
  exit 1
}
set net_name $::env(HBF_NET)
set volts $::env(HBF_VOLTS)
set limit_pct $::env(HBF_LIMIT_PCT)
set piece_um $::env(HBF_PIECE_UM)
foreach file [list $::env(HBF_TOP_DEF) $::env(HBF_SLICE_LEF) $::env(HBF_POWER)] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# SLICE ABSTRACT WITH CUT PINS
set source_lef [open $::env(HBF_SLICE_LEF)]
set text [read $source_lef]
close $source_lef
set out {}
set pin ""
set layer ""
set pieces 0
foreach line [split $text \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$pin in {VDD VSS} && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    for {set x $x1} {$x < $x2 - 1e-6} {set x [expr {$x + $piece_um}]} {
      lappend out [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y1 [expr {min($x + $piece_um, $x2)}] $y2]
      incr pieces
    }
    continue
  }
  lappend out $line
}
if {$pieces == 0} {
  stop "no M6 supply pin in $::env(HBF_SLICE_LEF)"
}
set cut_lef [file join $::env(HBF_WORK) hbf_slice_cut.lef]
set channel [open $cut_lef w]
puts $channel [join $out \n]
close $channel

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x256.lef
read_lef $cut_lef
read_def $::env(HBF_TOP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The kit's values in ohms per square and per cut; the technology LEF gives M8 and M9 none, and they
# take M7's.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER
# The power report gives names without the DEF's escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set channel [open $::env(HBF_POWER)]
gets $channel
set powered 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $by_name $name]} {
    stop "instance $name of $::env(HBF_POWER) is not in the layout"
  }
  set inst [dict get $by_name $name]
  if {$total > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr powered
  }
}
close $channel
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hbf_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(HBF_SLICE_MW) / 1000.0}]
    incr slices
  }
}
if {$slices == 0 || $powered == 0} {
  stop "no slice or no powered cell in the layout"
}

# BUMPS AS THE ONLY FEEDS
# The supply pins become wires, and one pin of the bumps' landing points takes their place.
source [file join [file dirname [info script]] bumps.tcl]
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set port [lindex [$net getBTerms] 0]
set feed [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {round($::bump_strap_width / 2 * $dbu)}]
set feeds 0
foreach point [dict get [bump_sources [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] $net_name] {
  lassign $point layer x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $feed [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr feeds
}
$feed setPlacementStatus FIRM

# DROP
set voltages [file join $::env(HBF_WORK) $net_name.voltage.csv]
analyze_power_grid -net $net_name -voltage_file $voltages
set worst 0.0
set where ""
set channel [open $voltages]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] inst terminal layer x y value
  set drop [expr {$net_name eq "VSS" ? $value : $volts - $value}]
  if {$drop > $worst} {
    set worst $drop
    set where "$inst ($x, $y)"
  }
}
close $channel
set pct [expr {100.0 * $worst / $volts}]
set text [format "ir-slices %s: %.3f%% (%.2f mV) at %s, with %d slices drawn over %d pin pieces and %d bump feeds (limit %.1f%%)" \
  $net_name $pct [expr {$worst * 1000}] $where $slices $pieces $feeds $limit_pct]
if {$pct > $limit_pct} {
  puts "FAIL $text"
  exit 1
}
puts "ok   $text"
exit 0
