set design $::env(HBF_DESIGN)
set check "handoff timing $design $::env(HBF_MODE) $::env(HBF_CORNER)"

proc stop {text} {
  puts "FAIL $::check: $text"
  exit 1
}

# HANDED-OFF VIEWS
foreach file [concat $::env(HBF_LIBS) $::env(HBF_NETLIST) $::env(HBF_SPEF) $::env(HBF_SDC)] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
foreach lib $::env(HBF_LIBS) {
  if {[catch {read_liberty $lib} text]} {
    stop "reading $lib: $text"
  }
}
if {[catch {read_verilog $::env(HBF_NETLIST)} text]} {
  stop "reading $::env(HBF_NETLIST): $text"
}
if {[catch {link_design $design} text]} {
  stop "linking $design: $text"
}
if {[catch {read_spef $::env(HBF_SPEF)} text]} {
  stop "reading $::env(HBF_SPEF): $text"
}
if {[catch {read_sdc $::env(HBF_SDC)} text]} {
  stop "reading $::env(HBF_SDC): $text"
}

# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set first ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name is neither pin nor port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
    if {$first eq ""} {
      set first $name
    }
  }
}
if {$bare} {
  stop "$bare loaded nets carry no parasitics, such as $first"
}

# SLACK AGAINST SIGN-OFF
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e20 || $hold > 1e20} {
  stop "no constrained path was timed"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(HBF_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(HBF_REPORT)

set tolerance $::env(HBF_TOLERANCE_PS)
set text [format "setup %.2f ps against sign-off's %.2f, hold %.2f ps against %.2f (within %s ps)" \
  $setup $::env(HBF_SIGNOFF_SETUP_PS) $hold $::env(HBF_SIGNOFF_HOLD_PS) $tolerance]
if {abs($setup - $::env(HBF_SIGNOFF_SETUP_PS)) > $tolerance || abs($hold - $::env(HBF_SIGNOFF_HOLD_PS)) > $tolerance} {
  puts "FAIL $check: $text"
  exit 1
}
puts "ok   $check: $text"
exit 0
