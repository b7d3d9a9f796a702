proc stop {text} {
  puts "FAIL $::check: $text"
  exit 1
}

# INPUTS
set design $::env(HBF_DESIGN)
set block_spef [expr {[info exists ::env(HBF_BLOCK_SPEF)] ? $::env(HBF_BLOCK_SPEF) : {}}]
foreach file [concat $::env(HBF_LIBS) $::env(HBF_NETLISTS) $::env(HBF_SPEF) [dict values $block_spef]] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# NETLISTS
# No Liberty view of a block is read, so that each block links to its own netlist.
foreach lib $::env(HBF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HBF_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $design} text]} {
  stop "linking $design: $text"
}

# PARASITICS
# HBF_SPEF is empty for a level that is not routed yet, whose nets then carry none.
if {$::env(HBF_SPEF) ne ""} {
  read_spef $::env(HBF_SPEF)
}
set copies [dict create]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[dict exists $block_spef $name]} {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is a leaf cell, not the netlist of $name"
    }
    read_spef -path [get_full_name $cell] [dict get $block_spef $name]
    dict lappend copies $name [get_full_name $cell]
  }
}
dict for {name file} $block_spef {
  if {![dict exists $copies $name]} {
    stop "$design holds no instance of $name"
  }
}

# A driver without parasitics is allowed only where its net has no load.
if {$::env(HBF_SPEF) eq ""} {
  set annotation ""
} else {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
}
set bare {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    stop "unannotated driver $pin_name is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $pin_name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets carry no parasitics, such as [lindex $bare 0]"
}

# CONSTRAINTS
# The port budgets count from the mean arrival at the registers, which the SDC finds only with the
# tree marked as built.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$design.sdc} text]} {
  stop "reading constraints/$design.sdc: $text"
}
if {[info exists ::env(HBF_EXTRA_SDC)] && $::env(HBF_EXTRA_SDC) ne ""} {
  if {[catch {read_sdc $::env(HBF_EXTRA_SDC)} text]} {
    stop "reading $::env(HBF_EXTRA_SDC): $text"
  }
}
set_propagated_clock [all_clocks]
