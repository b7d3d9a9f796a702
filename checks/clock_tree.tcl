set corner $::env(HBF_CORNER)
set ::env(SIGNOFF_MODE) func
set check "clock-tree $::env(HBF_DESIGN) $corner"
source [file join [file dirname [info script]] flat_design.tcl]

# LIMITS
set insertion_limit 650.0
set slice_skew_limit 60.0
set block_skew_limit 120.0
set port_spread_limit 30.0

# ARRIVALS
# Every flop and SRAM clock pin is a sink. The arrival is taken midway between the early and the
# late arrival, which removes the symmetric 5% derate of the constraints.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late > 1e20} {
    stop "[get_full_name $pin] has no clock arrival"
  }
  dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
if {[dict size $arrivals] == 0} {
  stop "no register clock pins"
}

# ARRIVAL LIST
set reports $::env(HBF_REPORTS)
file mkdir $reports
set channel [open [file join $reports $::env(HBF_DESIGN)_$corner.arrivals] w]
foreach {pin time} [lsort -stride 2 -index 1 -real [dict get $arrivals]] {
  puts $channel [format "%8.1f %s" $time $pin]
}
close $channel

proc spread {pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set time [dict get $::arrivals $pin]
    if {$time < $low} { set low $time; set first $pin }
    if {$time > $high} { set high $time; set last $pin }
  }
  return [list $low $high $first $last]
}

set failed 0
proc result {passed text} {
  if {$passed} {
    puts "ok   $::check: $text"
  } else {
    puts "FAIL $::check: $text"
    set ::failed 1
  }
}

# INSERTION AND SKEW
set pins [dict keys $arrivals]
lassign [spread $pins] low high first last
result [expr {$high <= $insertion_limit}] [format "insertion %.1f ps at most (limit %.0f), at %s, over %d sinks" \
  $high $insertion_limit $last [llength $pins]]
set scope [expr {[dict size $copies] ? "across the block" : "in the level"}]
set limit [expr {[dict size $copies] ? $block_skew_limit : $slice_skew_limit}]
result [expr {$high - $low <= $limit}] [format "skew %.1f ps %s (limit %.0f), %.1f to %.1f ps" \
  [expr {$high - $low}] $scope $limit $low $high]

dict for {name instances} $copies {
  foreach instance $instances {
    set inside [lsearch -all -inline -glob $pins "$instance/*"]
    if {[llength $inside] == 0} {
      stop "no sinks inside $instance"
    }
    lassign [spread $inside] low high
    result [expr {$high - $low <= $slice_skew_limit}] [format "skew %.1f ps in %s (limit %.0f), %.1f to %.1f ps over %d sinks" \
      [expr {$high - $low}] $instance $slice_skew_limit $low $high [llength $inside]]
  }
}

# PORT REGISTERS OF THE TOP
# These are the level's own registers that capture a data input or launch an output. Scan ports and
# the clock are left out, since scan_en reaches every scan flop and scan_in only their scan inputs.
if {[dict size $copies]} {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![regexp {^(clk_core|scan_en|scan_in\[.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port_pins [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock"] {
      dict set port_pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  set own {}
  foreach pin [dict keys $port_pins] {
    set nested 0
    dict for {name instances} $copies {
      foreach instance $instances {
        if {[string match "$instance/*" $pin]} {
          set nested 1
        }
      }
    }
    if {!$nested && [dict exists $arrivals $pin]} {
      lappend own $pin
    }
  }
  if {[llength $own] == 0} {
    stop "no port registers found at the top"
  }
  # The port budgets count from the whole block's mean arrival, which the slices' registers set in
  # flat timing, so the top's port registers are held to that mean, and to their own for reference.
  set own_mean [expr {[tcl::mathop::+ {*}[lmap pin $own {dict get $arrivals $pin}]] / [llength $own]}]
  set block_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0.0
  foreach pin $own {
    set off [expr {abs([dict get $arrivals $pin] - $block_mean)}]
    if {$off >= $worst} {
      set worst $off
      set farthest $pin
    }
  }
  result [expr {$worst <= $port_spread_limit}] [format "%d port registers within %.1f ps of the block's mean of %.1f ps (limit %.0f), farthest %s; their own mean %.1f ps" \
    [llength $own] $worst $block_mean $port_spread_limit $farthest $own_mean]
}
exit $failed
