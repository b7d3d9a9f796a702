# SCAN SEGMENTS AHEAD OF THE SLICE CHAINS
# Each slice chain (scan_in[16k+j] to scan_out[16k+j]) takes a segment of the top's flops in front of
# u_slice_k/scan_in[j], so that the top's flops are spread over all 72 chains and every chain is
# about as long as the others. A segment's flops are the ones nearest the slice's scan pins, and the
# top's own chains take the rest (scan_stitch.tcl, which skips flops already wired).
set block [ord::get_db_block]
set slice_chains $::env(HBF_SLICE_CHAINS)
set slice_flops $::env(HBF_SLICE_CHAIN_FLOPS)
set first_own $::env(HBF_SCAN_FIRST_CHAIN)

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hbf_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set own_count 0
while {[$block findBTerm "scan_in\[[expr {$first_own + $own_count}]\]"] ne "NULL"} {
  incr own_count
}
if {[llength $slices] * $slice_chains != $first_own || $own_count == 0} {
  error "expected $first_own slice chains ahead of the top's own, found [llength $slices] slices and $own_count own chains"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed, so the segments cannot follow the placement"
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
  }
}

# LENGTHS
# A full chain holds its segment and the slice's chain, so segments of length s and own chains of
# length t balance where s + slice_flops = t, with every flop in one of them.
set flop_count [llength $flops]
set segment_count [expr {[llength $slices] * $slice_chains}]
set segment_length [expr {max(0, ($flop_count - $own_count * $slice_flops) / ($segment_count + $own_count))}]
puts [format "Segments of %d flops ahead of %d slice chains, %d flops left to %d own chains" \
  $segment_length $segment_count [expr {$flop_count - $segment_count * $segment_length}] $own_count]

# FLOPS OF EACH SLICE
# Each slice is anchored at the middle of its scan_in pins. The slices take turns in claiming the
# nearest flop left, so that two slices that face one corridor share its flops.
set anchors [dict create]
foreach name $slices {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  for {set j 0} {$j < $slice_chains} {incr j} {
    set box [[$inst findITerm "scan_in\[$j\]"] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set ax [expr {[tcl::mathop::+ {*}$xs] / $slice_chains}]
  set ay [expr {[tcl::mathop::+ {*}$ys] / $slice_chains}]
  dict set anchors $name [list $ax $ay]
  set ranked {}
  set index 0
  foreach entry $flops {
    lappend ranked [list $index [expr {abs([lindex $entry 1] - $ax) + abs([lindex $entry 2] - $ay)}]]
    incr index
  }
  dict set queues $name [lmap item [lsort -integer -index 1 $ranked] {lindex $item 0}]
  dict set heads $name 0
  dict set claimed $name {}
}
set taken [dict create]
set quota [expr {$slice_chains * $segment_length}]
for {set round 0} {$round < $quota} {incr round} {
  foreach name $slices {
    set queue [dict get $queues $name]
    set head [dict get $heads $name]
    while {[dict exists $taken [lindex $queue $head]]} {
      incr head
    }
    set index [lindex $queue $head]
    dict set taken $index 1
    dict lappend claimed $name [lindex $flops $index]
    dict set heads $name [expr {$head + 1}]
  }
}

# SEGMENTS
# A slice's flops are cut into vertical strips, one a chain, and strip i from the west feeds the
# slice's i-th scan_in pin from the west. A segment runs from its flop farthest from the anchor to
# the nearest, with the flops behind one clock gate kept together, because every hop between gate
# branches needs hold buffers for the skew between them.
proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set stitched 0
foreach name $slices {
  set inst [$block findInst $name]
  lassign [dict get $anchors $name] ax ay
  set pins {}
  for {set j 0} {$j < $slice_chains} {incr j} {
    lappend pins [list $j [pin_x $inst "scan_in\[$j\]"]]
  }
  set pins [lsort -integer -index 1 $pins]
  set members [lsort -integer -index 1 [dict get $claimed $name]]

  for {set strip 0} {$strip < $slice_chains} {incr strip} {
    set chain_pin [lindex $pins $strip 0]
    set segment [lrange $members [expr {$strip * $segment_length}] [expr {($strip + 1) * $segment_length - 1}]]
    set along {}
    foreach entry $segment {
      lappend along [list {*}$entry [expr {-(abs([lindex $entry 1] - $ax) + abs([lindex $entry 2] - $ay))}]]
    }
    set branches [dict create]
    foreach entry $along {
      dict lappend branches [lindex $entry 3] $entry
    }
    set ranked {}
    dict for {clock group} $branches {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 4}]] / double([llength $group])}]
      lappend ranked [list $mean $clock]
    }
    set order {}
    foreach item [lsort -real -index 0 $ranked] {
      lappend order {*}[lsort -integer -index 4 [dict get $branches [lindex $item 1]]]
    }

    # PORT TO THE FIRST FLOP
    # The net that fed the slice pin now feeds the segment, and the slice pin takes the last flop.
    set slice_pin [$inst findITerm "scan_in\[$chain_pin\]"]
    set previous [$slice_pin getNet]
    if {$previous eq "NULL"} {
      error "$name/scan_in\[$chain_pin\] is not connected"
    }
    $slice_pin disconnect

    foreach entry $order {
      set flop [lindex $entry 0]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]__qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # LAST FLOP TO THE SLICE
    $slice_pin connect $previous
    incr stitched [llength $order]
  }
  puts "Slice $name: $slice_chains segments of $segment_length flops"
}
puts "Stitched $stitched flops into segments ahead of the slice chains"
