set workload $::env(HBF_WORKLOAD)
set ::env(SIGNOFF_MODE) func
set check "power-ratio $workload"
source [file join [file dirname [info script]] flat_design.tcl]

# ACTIVITY
# The run covers exactly the window, so its duration must match the window's cycles.
set saif $::env(HBF_SAIF)
if {![file exists $saif]} {
  stop "$saif is missing"
}
set channel [open $saif]
set duration ""
for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
  regexp {^\(DURATION (\d+)\)} $text -> duration
}
close $channel
if {$duration eq ""} {
  stop "$saif gives no duration"
}
set period [get_property [get_clocks clk_core] period]
set window [expr {$::env(HBF_WINDOW_CYCLES) * $period}]
if {abs($duration - $window) > 0.01 * $window} {
  stop [format "$saif lasts %.0f ps, the window of %d cycles %.0f ps" $duration $::env(HBF_WINDOW_CYCLES) $window]
}
read_saif -scope $::env(HBF_SCOPE) $saif

with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> bare]} {
  stop "no activity annotation report"
}
set share [expr {100.0 * $annotated / ($annotated + $bare)}]
if {$share < 95.0} {
  stop [format "the run gives the activity of only %.1f%% of the pins" $share]
}

# POWER
# design_power gives internal, switching, leakage and total for the whole design and then for the
# sequential, combinational, clock, macro and pad groups. The macros' Liberty energies are
# placeholders, so their group is left out here and their stated power is added later.
set groups [sta::design_power [sta::cmd_corner]]
if {[llength $groups] != 24} {
  stop "the power report has [llength $groups] figures, not 24"
}
set total [lindex $groups 3]
set macro [lindex $groups 19]
set logic [expr {($total - $macro) * 1000.0}]

# SRAM ACCESSES
# An SRAM is accessed in every cycle in which ce_in is high, so the duty of ce_in is its share of
# accessed cycles.
set accesses [dict create]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match fakeram* $master]} continue
  set pin [get_pins -quiet [get_full_name $cell]/ce_in]
  if {$pin eq ""} {
    stop "[get_full_name $cell] has no ce_in"
  }
  lassign [get_property $pin activity] toggles duty origin
  if {$origin ne "saif"} {
    stop "ce_in of [get_full_name $cell] has no simulated activity"
  }
  dict lappend accesses $master $duty
}
if {[dict size $accesses] == 0} {
  stop "no SRAMs found"
}

# CELLS
# Each cell's power, and for a register the toggles of its output in a cycle, for the sums by unit.
set channel [open $::env(HBF_CELLS) w]
set corner [sta::cmd_corner]
set period_s [sta::time_ui_sta $period]
set registers 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} continue
  set toggles ""
  if {[regexp {^S?DF} $master]} {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $pin] != 1} {
      stop "register [get_full_name $cell] has [llength $pin] outputs"
    }
    lassign [get_property $pin activity] density duty origin
    set toggles [format %.4f [expr {$density * $period_s}]]
    incr registers
  }
  puts $channel [format "%s\t%.6f\t%s" [get_full_name $cell] [expr {[lindex [sta::instance_power $cell $corner] 3] * 1000.0}] $toggles]
}
close $channel
if {$registers == 0} {
  stop "no registers found"
}

# RESULT
set channel [open $::env(HBF_RESULT) w]
puts $channel "logic_mw $logic"
puts $channel "liberty_macro_mw [expr {$macro * 1000.0}]"
foreach {name index} {sequential 7 combinational 11 clock 15} {
  puts $channel "${name}_mw [expr {[lindex $groups $index] * 1000.0}]"
}
dict for {master duties} $accesses {
  puts $channel "sram $master [llength $duties] [expr {[tcl::mathop::+ {*}$duties] / [llength $duties]}]"
}
close $channel
puts [format "ok   %s: %.1f mW of cells over %d cycles, activity of %.1f%% of the pins, SRAM access %s" $check \
  $logic $::env(HBF_WINDOW_CYCLES) $share [join [lmap {master duties} $accesses {
    format "%d x %s %.1f%%" [llength $duties] $master [expr {100.0 * [tcl::mathop::+ {*}$duties] / [llength $duties]}]
  }] {, }]]
exit 0
