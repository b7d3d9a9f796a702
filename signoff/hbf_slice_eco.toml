include = "signoff/hbf_slice.limits.toml"
design = "designs/hbf_slice_eco.json"

# The ECO on release 1.1's routed slice: chain samples rounded half to even
[files]
synth = "build/hbf_slice/eco_synth/hbf_slice.v"
def = "build/hbf_slice/results/asap7/hbf_slice/eco/6_final.def"
gds = "build/hbf_slice/results/asap7/hbf_slice/eco/6_final.gds"

# FROZEN
# Release 1.1's routed slice is the start. Pins, their order, the outline, the placement and the
# clock tree stay, except for the cells below.
[frozen]
start = "build/hbf_slice/results/asap7/hbf_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The patch removes the old drivers of the eight changed registers' next state (AND2 of the sample
# and the beat, or the OA211 that the layout's repair made of it), which the new cones replace. The
# repair of the paths that the patch slowed sizes cells up, and 34 of them were placed again, as the
# ECO places new and sized cells and locks the rest. The list of those is the ECO run's.
except = ["_15373_", "_15390_", "_15410_", "_15427_", "_15444_", "remap7221", "remap7345",
  "remap7347", "_15395_", "_15396_", "_15397_", "_15408_", "_15447_", "_15448_", "_15451_",
  "_15453_", "_15454_", "_15458_", "_15459_", "g_column[0].u_column._07598_",
  "g_column[0].u_column._08701_", "g_column[1].u_column._07598_", "g_column[1].u_column._08226_",
  "g_column[1].u_column._09083_", "g_column[1].u_column._09092_", "g_column[2].u_column._07598_",
  "g_column[2].u_column._08065_", "g_column[2].u_column._09055_",
  "g_column[2].u_column.half[1][3]$_SDFF_PP0_", "g_column[3].u_column._07598_",
  "g_column[3].u_column._08057_", "g_column[3].u_column._08065_", "g_column[3].u_column._08710_",
  "g_column[3].u_column._09000_", "g_column[3].u_column._09085_",
  "g_column[3].u_column.half[0][8]$_SDFF_PP0_", "g_column[3].u_column.half[1][8]$_SDFF_PP0_",
  "rebuffer2130", "u_ctrl.chain_data[69]$_SDFF_PP0_", "u_ctrl.chain_data[70]$_SDFF_PP0_",
  "u_ctrl.chain_data[73]$_SDFF_PP0_", "u_ctrl.chain_data[99]$_SDFF_PP0_"]
reason = "the patch removes the old drivers of the changed registers' next state; the repair placed the cells that it sized up again"

# SIZE OF THE CHANGE
# Set from the patch's cones before the ECO stage ran (eco_cones.py: 662 cells to add, 8 to remove,
# 1,168 nets that the new cells connect): the repair of the new paths may add a buffer for every
# fourth new cell, take out one old buffer for every twentieth, and size one cell for each new one.
# Only a resized cell may move, and the router may reroute up to three nets for each net of the patch.
[[goal]]
figure = "cells_added"
max = 828

[[goal]]
figure = "cells_removed"
max = 41

[[goal]]
figure = "cells_resized"
max = 662

[[goal]]
figure = "cells_moved"
max = 662

[[goal]]
figure = "nets_rerouted"
max = 3504

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hbf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbf_slice.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the codebook SRAM of the top, simulated around the slice by the top's testbench
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=virus"

# PORT BUDGETS
# Every slice port faces a register of the top. The west and east ports sit beside the top's ring
# and spine registers, the north ports across the channel, so those get the top's widest budget.
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
