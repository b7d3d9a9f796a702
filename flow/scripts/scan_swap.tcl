# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same size and Vt, keeping its name, place and nets, with SE on
# the scan enable. OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses masters with other
# pins, so each flop is made anew. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    lappend plain [list $inst SDFHx${size}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

foreach entry $plain {
  lassign $entry inst scan_master
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_master] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
}
puts "Swapped [llength $plain] flops to scan flops"
