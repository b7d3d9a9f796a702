set mode $::env(SIGNOFF_MODE)
set corner $::env(HBF_CORNER)
set check "flat-timing $mode $corner"
source [file join [file dirname [info script]] flat_design.tcl]

# REPORTS
set reports $::env(HBF_REPORTS)
file mkdir $reports
with_output_to_variable setup_paths {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
}
with_output_to_variable hold_paths {
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
}
set channel [open [file join $reports ${mode}_$corner.paths] w]
puts $channel $setup_paths
puts $channel $hold_paths
close $channel

# The first path's ends. Each end is matched on its own: in one expression with a greedy first
# atom, Tcl takes '.*?' greedily too, and the endpoint came from the last path of the report.
proc worst {paths} {
  if {[regexp {Startpoint: (\S+)} $paths -> from] && [regexp {Endpoint: (\S+)} $paths -> to]} {
    return "$from to $to"
  }
  return "no path"
}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
if {$setup > 1e20 || $hold > 1e20} {
  puts "FAIL $check: no constrained path was timed"
  exit 1
}
set levels "flat"
dict for {name instances} $copies {
  append levels " with [llength $instances] x $name"
}
set text [format "%s: setup WNS %.1f ps (TNS %.1f, %s), hold WNS %.1f ps (TNS %.1f, %s), %s" $check $setup \
  $setup_total [worst $setup_paths] $hold $hold_total [worst $hold_paths] $levels]
if {$setup < 0 || $hold < 0} {
  puts "FAIL $text"
  exit 1
}
puts "ok   $text"
exit 0
