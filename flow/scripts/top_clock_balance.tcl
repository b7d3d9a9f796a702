# TAPS AGAINST THE SLICES
# A slice register is clocked at the slice's clock pin plus the slice's own insertion delay, which its
# Liberty view gives at each corner. Each branch of the top is delayed ahead of its tap to meet the
# mean of those at the slow and the fast corner alike. Buffers of the three threshold voltages scale
# apart between the corners, so a mix of them can meet both. Should a branch come out late, both arms
# are delayed instead.
set ::clock_corners {slow fast}

# Midway between the early and the late arrival of a rising clock edge, in ps.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# Midway between the shortest and the longest clock tree path of a block's clock pin at one input
# slew, from a Liberty view.
proc liberty_insertion {file pin_name slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin_name"
  }
  set times {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$file gives no $kind clock tree path for $pin_name"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$file has no table template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set time [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index $i-1]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set time [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tap that a register's clock comes from, through buffers and clock gates.
proc clock_tap {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match clktap_* [$driver getName]]} {
      return [$driver getName]
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# One buffer between a pin and the net that drives it, at the pin's cell.
proc delay_pin {pin master name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  set driver_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    [$buffer findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $driver_net : $net}]
  }
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undelay_pin {pin buffer} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set input NULL
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      set input [$buffer_iterm getNet]
    }
  }
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Mean arrival of the slices' registers and of a branch's sampled registers, in ps, at each corner.
proc slice_times {} {
  set times {}
  foreach corner $::clock_corners {
    set total 0.0
    foreach pin $::clock_slice_pins {
      set total [expr {$total + [clock_pin_arrival $pin $corner] + $::clock_insertion($corner)}]
    }
    lappend times [expr {$total / [llength $::clock_slice_pins]}]
  }
  return $times
}

# Offsets from the branch's aim, which is the slices' registers unless a lead is set for it.
proc branch_offsets {tap slices} {
  set offsets {}
  foreach corner $::clock_corners slice $slices lead $::clock_lead($tap) {
    set total 0.0
    foreach pin $::clock_samples($tap) {
      set total [expr {$total + [clock_pin_arrival $pin $corner]}]
    }
    lappend offsets [expr {$total / [llength $::clock_samples($tap)] - $slice - $lead}]
  }
  return $offsets
}

proc cost {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# Buffers ahead of the pins until the worse corner of the given taps (the latest, when the arms are
# delayed) comes no nearer. Each candidate is priced by itself at the pins, and the set that fits best
# by those prices goes in. A buffer in a chain drives less than one at the tap, so a first set falls
# short, and a second set of at most three, priced anew, takes up the rest. Single buffers then go in
# while one still helps.
proc add_delays {pins taps} {
  estimate_parasitics -placement
  set current [measure $taps]
  foreach most {12 3} {
    set steps {}
    foreach master $::clock_delay_masters {
      set buffers [insert_delays $pins $master]
      set trial [measure $taps]
      lappend steps [lmap after $trial before $current {expr {$after - $before}}]
      remove_delays $buffers
    }
    set counts [lindex [fit_delays $current $steps {} $most] 1]
    foreach master $::clock_delay_masters count $counts {
      for {set i 0} {$i < $count} {incr i} {
        keep_delays [insert_delays $pins $master]
      }
    }
    set current [measure $taps]
    puts [format "  %s ahead of %s: %+.1f ps (slow) and %+.1f ps (fast)" [fit_names $counts] [join $pins ", "] {*}$current]
  }

  while 1 {
    set choice {}
    set best_cost [cost $current]
    foreach master $::clock_delay_masters {
      set buffers [insert_delays $pins $master]
      set trial [measure $taps]
      if {[cost $trial] < $best_cost - 0.5} {
        set choice $master
        set best_cost [cost $trial]
        set best_offsets $trial
      }
      remove_delays $buffers
    }
    if {$choice eq ""} {
      return [trim_delays $pins $taps $current]
    }
    keep_delays [insert_delays $pins $choice]
    set current $best_offsets
    puts [format "  %s ahead of %s: %+.1f ps (slow) and %+.1f ps (fast)" [$choice getName] [join $pins ", "] {*}$current]
  }
}

# Each buffer of the chain ahead of a tap is tried as every other candidate, which moves the branch
# by a few ps at a time, and kept as the one that comes nearest. The arms are left as they are, so
# that the two stay alike.
proc trim_delays {pins taps current} {
  if {[llength $pins] > 1} {
    return $current
  }
  set block [ord::get_db_block]
  foreach pin $pins {
    set net [[$block findITerm $pin] getNet]
    while {[set buffer [driver_of $net]] ne "NULL" && [string match clkdelay_* [$buffer getName]]} {
      set kept [$buffer getMaster]
      foreach master $::clock_delay_masters {
        if {$master eq [$buffer getMaster]} continue
        set before [$buffer getMaster]
        $buffer swapMaster $master
        estimate_parasitics -placement
        set trial [measure $taps]
        if {[cost $trial] < [cost $current] - 0.2} {
          set current $trial
        } else {
          $buffer swapMaster $before
        }
      }
      if {[$buffer getMaster] ne $kept} {
        puts [format "  %s as %s: %+.1f ps (slow) and %+.1f ps (fast)" [$buffer getName] [[$buffer getMaster] getName] {*}$current]
      }
      set net [[$buffer findITerm [lindex [signal_pins $buffer] 0]] getNet]
    }
  }
  estimate_parasitics -placement
  return $current
}

proc signal_pins {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getMTerm] getName]
    }
  }
  return $names
}

# The counts of each candidate, at most left in all, whose summed prices come nearest to zero.
proc fit_delays {offsets steps counts left} {
  set index [llength $counts]
  if {$index == [llength $steps]} {
    return [list [cost $offsets] $counts]
  }
  set best {}
  for {set count 0} {$count <= $left} {incr count} {
    set shifted [lmap offset $offsets step [lindex $steps $index] {expr {$offset + $count * $step}}]
    set result [fit_delays $shifted $steps [concat $counts $count] [expr {$left - $count}]]
    if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
      set best $result
    }
  }
  return $best
}

proc fit_names {counts} {
  set names {}
  foreach master $::clock_delay_masters count $counts {
    if {$count} {
      lappend names "$count x [$master getName]"
    }
  }
  return [expr {[llength $names] ? [join $names ", "] : "nothing"}]
}

proc insert_delays {pins master} {
  set buffers {}
  foreach pin $pins {
    lappend buffers $pin [delay_pin $pin $master clkdelay_[incr ::clock_delays]]
  }
  estimate_parasitics -placement
  return $buffers
}

proc remove_delays {buffers} {
  foreach {pin buffer} $buffers {
    undelay_pin $pin $buffer
  }
  estimate_parasitics -placement
}

proc keep_delays {buffers} {
  foreach {pin buffer} $buffers {
    lappend ::clock_trunk_cells [$buffer getName]
  }
}

proc measure {taps} {
  set slices [slice_times]
  set worst {}
  foreach tap $taps {
    set offsets [branch_offsets $tap $slices]
    if {$worst eq "" || [lindex $offsets 0] > [lindex $worst 0]} {
      set worst $offsets
    }
  }
  return $worst
}

# ESTIMATE
# The plain estimate took the trees of the ring taps about 20 ps slower at the slow corner than the
# routed layout gave, so the branches are priced as extraction will give them, where the router can.
if {[info exists ::env(HBF_CLOCK_ESTIMATE)]} {
  source $::env(HBF_CLOCK_ESTIMATE)
}
estimate_parasitics -placement

# SLICES
set block [ord::get_db_block]
set ::clock_slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
    lappend ::clock_slice_pins [get_pins [$inst getName]/clk_core]
    set slice_master [[$inst getMaster] getName]
  }
}
foreach corner $::clock_corners {
  set variable [string toupper $corner]_LIB_FILES
  set view [lsearch -inline -glob $::env($variable) "*/${slice_master}_$corner.lib"]
  if {$view eq ""} {
    error "no Liberty view of $slice_master in $variable"
  }
  set slew [get_property [lindex $::clock_slice_pins 0] [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]]
  set ::clock_insertion($corner) [liberty_insertion $view clk_core $slew]
}
puts [format "Clock balance: the slices' insertion is %.1f ps (slow) and %.1f ps (fast)" \
  $::clock_insertion(slow) $::clock_insertion(fast)]

# BRANCHES
# Each branch is timed on about a hundred of its registers, which its tree holds within a few ps.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set tap [clock_tap [$inst findITerm CLK]]
  if {$tap eq ""} {
    error "[$inst getName] is clocked from none of the taps"
  }
  dict lappend registers $tap "[$inst getName]/CLK"
}
foreach tap [dict keys $registers] {
  set pins [dict get $registers $tap]
  set step [expr {max(1, [llength $pins] / 100)}]
  set ::clock_samples($tap) {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend ::clock_samples($tap) [sta::find_pin [lindex $pins $index]]
  }
  puts "Clock balance: $tap clocks [llength $pins] registers"
}

# LEADS
# A clock gate's enable must settle ahead of the gate's own clock pin, which comes a whole gated tree
# before its registers. Where that enable comes from a port, the gate's branch may run late at the
# slow corner, where setup binds, and early at the fast one, where the port's hold binds.
foreach tap [dict keys $registers] {
  set ::clock_lead($tap) {0.0 0.0}
}
if {[info exists ::env(HBF_CLOCK_GATE_LEADS)]} {
  foreach {gate slow fast} $::env(HBF_CLOCK_GATE_LEADS) {
    set iterm [[$block findInst $gate] findITerm CLK]
    set tap [[driver_of [$iterm getNet]] getName]
    set ::clock_lead($tap) [list $slow $fast]
    puts "Clock balance: $tap of $gate aims at $slow ps (slow) and $fast ps (fast) from the slices' registers"
  }
}

set ::clock_delays 0
set ::clock_delay_masters [lmap name $::env(HBF_CLOCK_DELAY_BUFFERS) {[ord::get_db] findMaster $name}]
set slices [slice_times]
set late {}
foreach tap [dict keys $registers] {
  set offsets [branch_offsets $tap $slices]
  puts [format "Clock balance: %s %+.1f ps (slow) and %+.1f ps (fast) from its aim" $tap {*}$offsets]
  if {[lindex $offsets 0] > 0} {
    lappend late $tap
  }
}
if {[llength $late]} {
  set arm_inputs {}
  foreach side {west east} {
    lappend arm_inputs [input_pin [driver_of [$block findNet $::clock_arm_nets($side)]]]
  }
  add_delays $arm_inputs $late
}
foreach tap [dict keys $registers] {
  set offsets [add_delays [list [input_pin [$block findInst $tap]]] [list $tap]]
  puts [format "Clock balance: %s ends %+.1f ps (slow) and %+.1f ps (fast) from its aim" $tap {*}$offsets]
}

# The steps after the tree resize and rebuffer clock cells too, so the trunk, the arms, the taps and
# their delays are kept as they stand.
set kept_nets {}
foreach name $::clock_trunk_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::clock_tree_nets [[$iterm getNet] getName]] < 0} {
      lappend kept_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_cells $::clock_trunk_cells]
set_dont_touch [get_nets $kept_nets]
