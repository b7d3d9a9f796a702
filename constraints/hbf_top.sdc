source constraints/clocks.sdc

# CASE ANALYSIS
if {$mode eq "func"} {
  # No shift takes place in the functional mode, so scan_en is held at 0. The scan multiplexers and
  # the test enables of the clock gates then stay on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
# Liberty views are written with HBF_TIMING_VIEWS=1, because a driver here would enter every arc.
if {![info exists ::env(HBF_TIMING_VIEWS)] || !$::env(HBF_TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if {$mode eq "shift"} {
  set west_delay [expr {0.5 * $period}]
  set east_delay [expr {0.5 * $period}]
  set stream_delay [expr {0.5 * $period}]
  set codeword_delay [expr {0.5 * $period}]
  set other_delay [expr {0.5 * $period}]
} else {
  set west_delay 366
  set east_delay 326
  set stream_delay 448
  set codeword_delay 407
  set other_delay 448
}

# WEST, LAYER SYMBOLS
set west_inputs [get_ports {sym_valid[*] sym_first[*] sym_slot[*] sym_data[*]}]
set_input_delay {*}$outside -max $west_delay $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_delay [get_ports {sym_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_ready[*]}]

# EAST, CHAIN SAMPLES
set east_outputs [get_ports {chain_valid[*] chain_first[*] chain_sel[*] chain_data[*]}]
set_output_delay {*}$outside -max $east_delay $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# NORTH, CHANNEL STREAM
set stream_inputs [get_ports {chs_tvalid chs_tdata[*] chs_tlast}]
set_input_delay {*}$outside -max $stream_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_delay [get_ports chs_tready]
set_output_delay {*}$outside -min 0 [get_ports chs_tready]

# NORTH, CODEWORD WRITES
set codeword_outputs [get_ports {cw_valid cw_addr[*] cw_data[*]}]
set_output_delay {*}$outside -max $codeword_delay $codeword_outputs
set_output_delay {*}$outside -min 0 $codeword_outputs

# NORTH, RADIO TIMING, AND SOUTH, RESET AND SCAN
set other_inputs [get_ports {tmg_slot tmg_symbol rst_n scan_in[*]}]
set_input_delay {*}$outside -max $other_delay $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $other_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SCAN OUTPUTS IN THE FUNCTIONAL MODE
if {$mode eq "func"} {
  # Scan outputs follow the last register of each chain and carry no defined value in the functional
  # mode, where nothing may sample them, so that mode does not time them. The shift mode does.
  set_false_path -to [get_ports {scan_out[*]}]
}

# SCAN ENABLE
# scan_en is constant in the functional mode and has half of the 10 ns period in shift. The flow times
# it with no outside delay at the functional period, which is still stricter than shift but gives the
# enable tree to every scan flop most of a cycle.
if {$mode eq "flow"} {
  set scan_enable_delay 0
} else {
  set scan_enable_delay $other_delay
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SRAM VIEW
# The codebook SRAMs have a typical view only, so their arcs take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
