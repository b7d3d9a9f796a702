# MODE
# SIGNOFF_MODE names the mode (func or shift). The flow runs without it, with the functional clock
# and scan_en left as a timed input, so that the scan enable tree and the shift paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode, expected func or shift"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 813.8
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
