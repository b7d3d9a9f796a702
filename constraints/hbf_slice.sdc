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

# BOUNDARY BUDGETS
# Every slice port is registered in the slice and again in the top, so each boundary path is one
# cycle between two registers. The top's part of it is its register's clock-to-output, the hop to the
# slice pin and up to 60 ps of skew between the levels. The north ports are reached from the spine
# through the 12 um channel, a hop of about 150 um, so the top keeps 55% of the period there. The west
# and east ports face top registers in the ring or the spine right beside the apply bands, so the top
# keeps 40%. In the shift mode every port gets half of the period, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if {$mode eq "shift"} {
  set north_delay [expr {0.5 * $period}]
  set side_delay [expr {0.5 * $period}]
} else {
  set north_delay 448
  set side_delay 326
}

# WEST, LAYER SYMBOLS
set west_inputs [get_ports {sym_valid sym_first sym_slot sym_data[*]}]
set_input_delay {*}$outside -max $side_delay $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $side_delay [get_ports sym_ready]
set_output_delay {*}$outside -min 0 [get_ports sym_ready]

# EAST, CHAIN SAMPLES
set east_outputs [get_ports {chain_valid chain_first chain_sel chain_data[*]}]
set_output_delay {*}$outside -max $side_delay $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# NORTH, STORE PORT, CONFIGURATION, RESET AND SCAN
set north_inputs [get_ports {st_req st_we st_addr[*] st_beat[*] st_wdata[*] cfg_enable cfg_shift[*] cfg_exercise rst_n scan_in[*]}]
set_input_delay {*}$outside -max $north_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {st_gnt st_rvalid st_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max $north_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SCAN ENABLE
# scan_en is constant in the functional mode and has half of the 10 ns period in shift. The flow times
# it with no outside delay at the functional period, which is still stricter than shift but gives the
# enable tree to every scan flop most of a cycle.
if {$mode eq "flow"} {
  set scan_enable_delay 0
} else {
  set scan_enable_delay $north_delay
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SRAM VIEW
# The SRAM has a typical view only, so its arcs take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
