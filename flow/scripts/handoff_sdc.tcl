# SELF-CONTAINED CONSTRAINTS OF ONE MODE AND CORNER
# The level's SDC is read as sign-off reads it, on the final DEF with the corner's parasitics, and
# then run once more in a second interpreter whose SDC commands only write themselves out. Port
# delays given against the mean clock arrival come out as plain numbers from the clock edge.
# openroad reads the layout, so that the mean arrival leaves out the macros' clock pins as at
# sign-off.
set design $::env(HBF_DESIGN)
set corner $::env(HBF_CORNER)
set mode $::env(SIGNOFF_MODE)
set constraints constraints/$design.sdc
unset -nocomplain ::env(HBF_TIMING_VIEWS)

foreach lib $::env(HBF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HBF_LEFS) {
  read_lef $lef
}
read_def $::env(HBF_DEF)
read_spef $::env(HBF_SPEF)
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ARRIVAL AT THE REFERENCE REGISTER
# OpenSTA takes the late arrival at a reference pin for -max delays and the early one for -min
# delays, at inputs and outputs alike, so each delay is moved by the arrival of its own side.
set arrivals [dict create]
proc measured_arrival {clock} {
  global arrivals
  if {![dict exists $arrivals $clock]} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "no reference register for $clock: is its tree built?"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock [list [get_full_name $pin] $early $late]
  }
  return [list -clock $clock -mean_arrival $clock]
}

# REPLAY
interp create replay
interp alias replay at_mean_arrival {} measured_arrival
replay eval [list set project_root [pwd]]
replay eval {
  set lines {}
  set objects {}

  proc quote {word} {
    global objects
    if {[dict exists $objects $word]} {
      return $word
    }
    return [list $word]
  }

  proc emit {line} {
    global lines
    lappend lines $line
  }

  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                   all_clocks all_registers} {
    proc $command {args} [string map [list NAME $command] {
      global objects
      set text "\[[join [list NAME {*}[lmap word $args {quote $word}]]]\]"
      dict set objects $text 1
      return $text
    }]
  }

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
                   set_case_analysis set_load set_driving_cell set_input_transition set_false_path
                   set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition
                   set_max_capacitance set_max_fanout} {
    proc $command {args} [string map [list NAME $command] {
      emit [join [list NAME {*}[lmap word $args {quote $word}]]]
    }]
  }

  proc port_delay {command words} {
    set side ""
    set flags {}
    set values {}
    set reference ""
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -max - -min { set side $word }
        -clock { lappend flags -clock [lindex $words [incr index]] }
        -mean_arrival { set reference [lindex $words [incr index]] }
        -reference_pin { error "$command: a reference pin of its own is not replayed" }
        default {
          if {[string match -* $word]} {
            lappend flags $word
          } else {
            lappend values $word
          }
        }
      }
    }
    lassign $values delay ports
    if {[llength $values] != 2 || ![string is double -strict $delay]} {
      error "$command: expected a delay and ports, got $words"
    }
    if {$reference eq ""} {
      emit [join [list $command {*}$flags $side $delay [quote $ports]]]
      return
    }
    if {$side eq ""} {
      error "$command: a delay from the mean arrival needs -max or -min"
    }
    lassign [arrival_of $reference] pin early late
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set number [format %.3f [expr {$delay + $sign * $arrival}]]
    emit [format "# budget %g ps, from the %s arrival" $delay [expr {$side eq "-max" ? "late" : "early"}]]
    emit [join [list $command {*}$flags $side $number [quote $ports]]]
  }
  proc set_input_delay {args} { port_delay set_input_delay $args }
  proc set_output_delay {args} { port_delay set_output_delay $args }

  # Files of the project are replayed, the arrival procedures of the installed sign-off are not.
  rename source tcl_source
  proc source {path} {
    global project_root
    set full [file normalize [file join $project_root $path]]
    if {[string first $project_root/ $full] != 0} {
      return
    }
    uplevel #0 [list tcl_source $full]
  }
}
proc arrival_of {clock} {
  global arrivals
  dict get $arrivals $clock
}
interp alias replay arrival_of {} arrival_of

replay eval [list source $constraints]
set lines [replay eval {set lines}]
interp delete replay

# OUTPUT
set commit [expr {[info exists ::env(HBF_COMMIT)] ? $::env(HBF_COMMIT) : "unknown"}]
set out [open $::env(HBF_SDC_OUT) w]
puts $out "# $design, mode $mode, $corner corner, from $constraints at commit $commit."
puts $out "# Times are in ps and loads in fF, as in the kit's Liberty."
puts $out "#"
puts $out "# Port delays count from the clock edge at the clock port. The budgets of the specification"
puts $out "# count from the mean arrival of the routed tree at the registers, so each delay here holds the"
puts $out "# arrival at the register nearest that mean, as this corner's parasitics give it. Max delays hold"
puts $out "# the late arrival and min delays the early one. Inputs add it and outputs subtract it."
dict for {clock entry} $arrivals {
  lassign $entry pin early late
  puts $out [format "#   %s at %s: early %.3f ps, late %.3f ps" $clock $pin $early $late]
}
puts $out ""
# A blank line wherever the command changes, a comment going with the command after it
set previous ""
foreach line $lines next [lrange $lines 1 end] {
  set kind [lindex [split $line] 0]
  if {$kind eq "#"} {
    set kind [lindex [split $next] 0]
  }
  if {$previous ne "" && $kind ne $previous} {
    puts $out ""
  }
  puts $out $line
  set previous $kind
}
puts $out ""
puts $out "# The delays above assume the routed tree."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "wrote $::env(HBF_SDC_OUT): [llength $lines] lines, arrivals $arrivals"
