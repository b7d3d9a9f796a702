include = "signoff/hbf_slice.limits.toml"
design = "designs/hbf_slice.json"

[vars]
flow = "base"                  # the flow variant judged: -D flow=NAME

[files]
synth = "build/hbf_slice/synth/hbf_slice.v"
def = "build/hbf_slice/results/asap7/hbf_slice/$flow/6_final.def"
gds = "build/hbf_slice/results/asap7/hbf_slice/$flow/6_final.gds"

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
