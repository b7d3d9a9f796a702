set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells are read first, because the first library sets the time unit (ps). Each Vt named in
# SYNTH_VT is offered and gatesyn mixes them by slack.
foreach vt $::env(SYNTH_VT) {
  read_liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
# Macros come last, each as Liberty and LEF: the SRAMs of the level and, at the top, the slice views.
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# CELLS
set_dont_use $::env(SYNTH_DONT_USE)

# VT MIX
# A higher price on leaky cells holds SLVT to about a fifth of the cells, which leaves the repairs of
# the layout room under the limit of 35%.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and stay even where constant or equal to another, so the sign-off
# register check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# HIERARCHY
# Modules in SYNTH_KEEP are built apart, so that their cells carry the instance path in the flat
# netlist and the floorplan can find them by name (the apply bands of the slice).
if {[string trim $::env(SYNTH_KEEP)] ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# DESIGN
# A hardened block is instantiated by name and read as its library cell, so its RTL stays out.
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
