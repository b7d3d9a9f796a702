# ROUTED TIMING OF ONE CORNER
# One corner a session, as at sign-off, with the slices' view of that corner and the extracted top.
# Each mode reads the constraints anew (shift at 10 ns, then func, which holds scan_en at 0).
source [file join [file dirname [info script]] top_clock_arrivals.tcl]
set corner $::env(HBF_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(HBF_ODB)
set report [open $::env(HBF_REPORT) w]
puts $report "corner $corner"

proc endpoint_slacks {kind} {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$failing == 0} {
    set worst [get_property [lindex [find_timing_paths -path_delay $kind] 0] slack]
  }
  return [list $worst $total $failing]
}

foreach mode {shift func} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(HBF_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(HBF_SPEF)

  foreach kind {max min} check {setup hold} {
    lassign [endpoint_slacks $kind] worst total failing
    puts $report [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d ends failing" $mode $check $worst $total $failing]
  }
  report_checks -path_delay max -group_path_count 10 -format end > [file rootname $::env(HBF_REPORT)]_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > [file rootname $::env(HBF_REPORT)]_${mode}_hold.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> [file rootname $::env(HBF_REPORT)]_${mode}_setup.rpt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> [file rootname $::env(HBF_REPORT)]_${mode}_hold.rpt
}

# CLOCK ARRIVALS
# Arrivals are given without the derates of the constraints.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $report "clock arrivals, underated, in the func mode"
puts $report [report_top_clock_arrivals]
set latency [file rootname $::env(HBF_REPORT)]_latency.rpt
report_clock_latency -include_internal_latency > $latency
puts $report "latency with the slices' internal trees, underated"
puts $report [string trim [read [open $latency]]]
close $report
puts [read [open $::env(HBF_REPORT)]]
