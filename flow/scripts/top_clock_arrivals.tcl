# CLOCK ARRIVALS AT THE TOP
# Port registers are the top's registers that the functional ports reach or are reached from, through
# logic only. Scan ports and the clock are left out, since scan_en reaches every flop.
proc port_register_pins {} {
  set inputs {}
  foreach port [get_ports -quiet {sym_* chs_* tmg_* rst_n}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set outputs [get_ports -quiet {sym_ready* chain_* chs_tready cw_*}]
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Rising arrivals at each pin, late and early, in ps.
proc arrival_summary {label pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    return [format "%-26s none" $label]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  return [format "%-26s %6d pins  late %7.1f to %7.1f (mean %7.1f, spread %6.1f)  early from %7.1f" $label \
    [llength $late] [lindex $late 0] [lindex $late end] $mean [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0]]
}

proc report_top_clock_arrivals {} {
  set lines {}
  foreach inst [lsort -dictionary [lmap cell [get_cells -quiet u_slice_*] {get_full_name $cell}]] {
    lappend lines [arrival_summary "$inst/clk_core" [get_pins $inst/clk_core]]
  }
  set slice_pins [get_pins -quiet u_slice_*/clk_core]
  lappend lines [arrival_summary "slice clock pins" $slice_pins]
  set codebook_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend codebook_pins [sta::find_pin "[$inst getName]/clk"]
    }
  }
  lappend lines [arrival_summary "codebook clock pins" $codebook_pins]
  lappend lines [arrival_summary "top port registers" [port_register_pins]]
  lappend lines [arrival_summary "all top registers" [top_register_pins]]
  return [join $lines \n]
}
