# INPUTS
set level $::env(HBF_LEVEL)
set odb $::env(HBF_ODB)
set limit 35.0
if {![file exists $odb]} {
  puts "FAIL slvt $level: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL slvt $level: $odb holds no design"
  exit 1
}

# CELLS BY THRESHOLD
# Taps, fill and decap cells are physical only and are left out. The suffix of an ASAP7 cell name
# gives its threshold voltage.
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set blocks [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  puts "FAIL slvt $level: [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [dict get $counts SL]
if {$cells == 0} {
  puts "FAIL slvt $level: no standard cells in $odb"
  exit 1
}
set channel [open $::env(HBF_COUNTS) w]
puts $channel "$level $cells $slvt"
close $channel

# WHOLE BLOCK
# Each hardened block counts with the figures that its own session wrote to HBF_BLOCK_COUNTS.
# SRAMs hold no standard cells. Every other macro is a hardened block and needs its counts.
set all_cells $cells
set all_slvt $slvt
set parts {}
if {[info exists ::env(HBF_BLOCK_COUNTS)]} {
  foreach file $::env(HBF_BLOCK_COUNTS) {
    if {![file exists $file]} {
      puts "FAIL slvt $level: $file is missing"
      exit 1
    }
    set channel [open $file]
    lassign [split [string trim [read $channel]]] name block_cells block_slvt
    close $channel
    if {![dict exists $blocks $name]} {
      puts "FAIL slvt $level: $file counts $name, which $odb does not hold"
      exit 1
    }
    set copies [dict get $blocks $name]
    set all_cells [expr {$all_cells + $copies * $block_cells}]
    set all_slvt [expr {$all_slvt + $copies * $block_slvt}]
    lappend parts "$copies x $name"
  }
}
foreach name [dict keys $blocks] {
  if {![string match fakeram* $name] && [lsearch -glob $parts "* x $name"] < 0} {
    puts "FAIL slvt $level: no counts for the block $name"
    exit 1
  }
}

# RESULT
set failed 0
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share > $limit ? "FAIL" : "ok  "}]
puts [format "%s slvt %s: %d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $verdict $level $slvt $cells $share $limit]
if {$share > $limit} {
  set failed 1
}
if {[llength $parts]} {
  set share [expr {100.0 * $all_slvt / $all_cells}]
  set verdict [expr {$share > $limit ? "FAIL" : "ok  "}]
  puts [format "%s slvt whole block (%s with %s): %d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $verdict \
    $level [join $parts {, }] $all_slvt $all_cells $share $limit]
  if {$share > $limit} {
    set failed 1
  }
}
exit $failed
