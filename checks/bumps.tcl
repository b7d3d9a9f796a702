# BUMP GRID
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating as a checkerboard. Under
# every 20 um landing run three VDD straps on M9 west of the column centre and three VSS straps east
# of it, 1.8 um wide and 2.1 um apart, and each bump feeds its own net's straps. The grid generator
# drops a strap that stands 2 um or less from its neighbour, whatever the straps' width.
set ::bump_pitch 50.0
set ::bump_landing 20.0
set ::bump_layer M9
set ::bump_strap_width 1.8
set ::bump_strap_offsets {2.0 5.9 9.8}

proc bump_axis {length} {
  set count [expr {int(floor(($length - $::bump_landing) / $::bump_pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $::bump_pitch) / 2.0}]
  return [list $first $count]
}

proc bump_map {die_width die_height} {
  lassign [bump_axis $die_width] x0 columns
  lassign [bump_axis $die_height] y0 rows
  set bumps {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list "B${i}_${j}" $net [expr {$x0 + $i * $::bump_pitch}] [expr {$y0 + $j * $::bump_pitch}]]
    }
  }
  return $bumps
}

proc bump_strap_centres {net column_x} {
  set centres {}
  foreach offset $::bump_strap_offsets {
    lappend centres [expr {$net eq "VDD" ? $column_x - $offset : $column_x + $offset}]
  }
  return [lsort -real $centres]
}

# Feed points for sign-off: three points along each strap of the bump's net, within its landing.
proc bump_sources {die_width die_height} {
  set sources [dict create VDD {} VSS {}]
  foreach bump [bump_map $die_width $die_height] {
    lassign $bump name net x y
    foreach strap_x [bump_strap_centres $net $x] {
      foreach step {-6 0 6} {
        dict lappend sources $net [list $::bump_layer $strap_x [expr {$y + $step}]]
      }
    }
  }
  return $sources
}

proc def_die_size {def_file} {
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
      close $channel
      return [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}] $units]
    }
  }
  close $channel
  error "no DIEAREA in $def_file"
}

# Vertical bump-layer straps of each supply net in the DEF, as {x1 y1 x2 y2} in um.
proc def_straps {def_file units} {
  set straps [dict create VDD {} VSS {}]
  set channel [open $def_file]
  set inside 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^SPECIALNETS} $line]} {
      set inside 1
    } elseif {[regexp {^END SPECIALNETS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {$inside && [dict exists $straps $net] && [regexp "(?:ROUTED|NEW) $::bump_layer (\\d+) \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\d+|\\*) (\\d+) \\)" $line -> width x y1 x2 y2]} {
      set half [expr {$width / 2.0}]
      dict lappend straps $net [list [expr {($x - $half) / $units}] [expr {$y1 / double($units)}] \
        [expr {($x + $half) / $units}] [expr {$y2 / double($units)}]]
    }
  }
  close $channel
  return $straps
}

# MAP AND SOURCES FROM A DEF
# tclsh checks/bumps.tcl LAYOUT.def OUT_DIR writes bumps.csv and power_sources.toml, the lines of
# the sign-off configuration's [power] table, and fails unless every feed point lies on a strap of
# its own net in that layout.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 2} {
    puts stderr "usage: tclsh checks/bumps.tcl LAYOUT.def OUT_DIR"
    exit 2
  }
  lassign $::argv def_file out_dir
  lassign [def_die_size $def_file] die_width die_height units
  file mkdir $out_dir

  set csv [open [file join $out_dir bumps.csv] w]
  puts $csv "bump,net,x_um,y_um,landing_um"
  set count [dict create VDD 0 VSS 0]
  foreach bump [bump_map $die_width $die_height] {
    lassign $bump name net x y
    puts $csv [format "%s,%s,%.3f,%.3f,%.1f" $name $net $x $y $::bump_landing]
    dict incr count $net
  }
  close $csv

  set straps [def_straps $def_file $units]
  set missed 0
  set toml [open [file join $out_dir power_sources.toml] w]
  dict for {net points} [bump_sources $die_width $die_height] {
    set items {}
    foreach point $points {
      lassign $point layer x y
      lappend items [format {["%s", %.3f, %.3f]} $layer $x $y]
      set on 0
      foreach strap [dict get $straps $net] {
        lassign $strap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set on 1
          break
        }
      }
      if {!$on} {
        incr missed
        if {$missed <= 5} {
          puts stderr [format "feed point of %s at (%.3f, %.3f) lies on no %s strap of its net" $net $x $y $layer]
        }
      }
    }
    puts $toml "sources.$net = \[[join $items {, }]\]"
  }
  close $toml
  puts [format "die %.3f x %.3f um: %d VDD and %d VSS bumps, %d and %d straps on %s" $die_width $die_height \
    [dict get $count VDD] [dict get $count VSS] [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] \
    $::bump_layer]
  if {$missed} {
    puts stderr "$missed feed points lie off their straps"
    exit 1
  }
}
