# SCAN CHAINS
# One chain for each scan_in port from HBF_SCAN_FIRST_CHAIN on (default 0). The scan flops are cut
# into vertical strips of equal count, one a chain, from west to east. A chain runs along the west
# half of its strip away from the edge of the scan ports (HBF_SCAN_PORT_EDGE, north or south, default
# north) and back along the east half, so that it starts and ends near them. Along that way the flops
# behind one clock gate follow each other, because every hop from one gate's branch to another's
# needs hold buffers for the skew between them. Flops whose SI is already wired belong to chains
# stitched before (the top's segments ahead of the slices) and are left out.
set block [ord::get_db_block]
set first_chain [expr {[info exists ::env(HBF_SCAN_FIRST_CHAIN)] ? $::env(HBF_SCAN_FIRST_CHAIN) : 0}]
set port_edge [expr {[info exists ::env(HBF_SCAN_PORT_EDGE)] ? $::env(HBF_SCAN_PORT_EDGE) : "north"}]
if {$port_edge ni {north south}} {
  error "HBF_SCAN_PORT_EDGE is $port_edge, expected north or south"
}

set chain_count 0
while {[$block findBTerm "scan_in\[[expr {$first_chain + $chain_count}]\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports from scan_in\[$first_chain\] on"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed, so the chains cannot follow the placement"
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set tied_nets {}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chain_count chains"

for {set strip_index 0} {$strip_index < $chain_count} {incr strip_index} {
  set chain [expr {$first_chain + $strip_index}]
  set first [expr {$strip_index * $flop_count / $chain_count}]
  set last [expr {($strip_index + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]

  # Place along the way: out along the west half from the port edge, then back along the east half.
  set ys [lsort -integer [lmap entry $strip {lindex $entry 2}]]
  set bottom [lindex $ys 0]
  set top [lindex $ys end]
  set height [expr {$top - $bottom}]
  set along {}
  set position 0
  foreach entry $strip {
    set y [lindex $entry 2]
    set away [expr {$port_edge eq "north" ? $top - $y : $y - $bottom}]
    if {$position < $half} {
      set way $away
    } else {
      set way [expr {2 * $height - $away}]
    }
    lappend along [list {*}$entry $way]
    incr position
  }

  # Clock gate branches in the order of their mean place along the way, each in its own order.
  set branches [dict create]
  foreach entry $along {
    dict lappend branches [lindex $entry 3] $entry
  }
  set ranked {}
  dict for {clock members} $branches {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 4}]] / double([llength $members])}]
    lappend ranked [list $mean $clock]
  }
  set order {}
  foreach item [lsort -real -index 0 $ranked] {
    lappend order {*}[lsort -integer -index 4 [dict get $branches [lindex $item 1]]]
  }

  # SCAN IN TO THE FIRST FLOP
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous $net

  # FLOP TO FLOP
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # LAST FLOP TO SCAN OUT
  # scan_out is tied low in the RTL, so its constant driver is cut off and removed once unloaded.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [lsearch -exact $tied_nets $tied] < 0} {
    lappend tied_nets $tied
  }
  puts "Chain $chain: [llength $order] flops"
}

# CONSTANT DRIVERS OF THE SCAN OUTPUTS
# A tie cell, or a buffer behind one, that now drives nothing is removed, and so is its input net.
proc remove_unloaded_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return 0
  }
  set removed 0
  foreach inst $drivers {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      incr removed [remove_unloaded_driver $input]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $removed
}

set removed 0
foreach net $tied_nets {
  incr removed [remove_unloaded_driver $net]
}
puts "Removed $removed constant drivers of scan_out"
