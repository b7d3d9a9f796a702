# SLICE SCAN OUTPUTS OVER THE SLICES
# A slice's scan_out pins face the channel and their ports stand on the south edge, so the straight
# way runs over a slice, where only M7 is free and no buffer can stand. Repair estimates such a wire
# with the mean wire values and buffers it round the ring instead, about 230 um and 150 ps. Each of
# these nets is therefore rebuilt as one strong buffer beside the slice pin and the port buffer, and
# the long wire between them is kept from further buffering, so that it is routed straight on M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster $::env(HBF_SCAN_OUT_BUFFER)]
if {$driver_master eq "NULL"} {
  error "no cell $::env(HBF_SCAN_OUT_BUFFER) for the slice scan outputs"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : {}}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hbf_slice"} {
    lappend slices [$inst getName]
  }
}

set rebuilt 0
set removed 0
foreach name [lsort -dictionary $slices] {
  set inst [$block findInst $name]
  regexp {(\d+)$} $name -> slice
  for {set bit 0} {$bit < $::env(HBF_SLICE_CHAINS)} {incr bit} {
    set index [expr {$slice * $::env(HBF_SLICE_CHAINS) + $bit}]
    set port [$block findBTerm "scan_out\[$index\]"]
    set pin [$inst findITerm "scan_out\[$bit\]"]
    set port_net [$port getNet]
    set port_driver [net_driver $port_net]
    if {$port_driver eq "" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
      error "scan_out port of [$inst getName]/scan_out\[$bit\] has no port buffer"
    }
    set port_buffer [$port_driver getInst]
    set target [[$port_buffer findITerm A] getNet]

    # Buffers between the slice pin and the port buffer go.
    set net [$pin getNet]
    set chain {}
    while {$net ne $target} {
      set load [single_load $net]
      if {$load eq "" || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        error "[$inst getName]/scan_out\[$bit\] reaches its port through more than buffers"
      }
      lappend chain [$load getInst]
      set net [[[$load getInst] findITerm Y] getNet]
    }
    set slice_net [$pin getNet]
    set emptied {}
    foreach buffer $chain {
      lappend emptied [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      incr removed
    }
    [$port_buffer findITerm A] disconnect
    foreach old $emptied {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }

    # The port buffer goes back beside its port, in the drive of the new buffer, since the placer
    # had drawn it towards the slice.
    set port_box [[lindex [$port getBPins] 0] getBBox]
    $port_buffer swapMaster $driver_master
    $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + $dbu}]
    $port_buffer setPlacementStatus PLACED

    # One buffer beside the slice pin drives the long wire to the port buffer.
    set box [$pin getBBox]
    set stem "scan_out${index}"
    set driver [odb::dbInst_create $block $driver_master "${stem}_driver"]
    $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $driver setPlacementStatus PLACED
    set long [odb::dbNet_create $block "${stem}_wire"]
    [$port_buffer findITerm A] connect $long
    [$driver findITerm Y] connect $long
    [$driver findITerm A] connect $slice_net
    $long setDoNotTouch 1
    $driver setDoNotTouch 1
    $port_buffer setDoNotTouch 1
    incr rebuilt
  }
}
global_connect
detailed_placement
puts "Rebuilt $rebuilt slice scan outputs, removing $removed buffers on the way"
