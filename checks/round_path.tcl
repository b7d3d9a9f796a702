# LIBRARIES AND LAYOUT
# RUN names a sign-off folder of the slice: its final netlist, SS parasitics and effective
# constraints are timed as they stand. The constraints give times in ns, the libraries in ps.
set run $::env(RUN)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_verilog $run/layout/final.v
link_design hbf_slice
read_spef $run/parasitics/SS.spef
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/timing/func/SS/effective.sdc
set_cmd_units -time ps

# ROUNDING STAGE
# The slice output registers of the eight samples' LSBs, then of every sample bit
set lsb_pins [get_pins [lmap bit {0 16 32 48 64 80 96 112} {format {u_ctrl.chain_data[%d]$_SDFF_PP0_/D} $bit}]]
puts "LSB registers:"
report_checks -path_delay max -to $lsb_pins -format end -group_path_count 8
report_checks -path_delay max -to $lsb_pins -fields {fanout cap slew} -digits 1
puts "All chain_data registers:"
report_checks -path_delay max -to [get_pins -hierarchical {u_ctrl.chain_data*/D}] -format end
report_worst_slack -max
