include = "signoff/hbf_top.limits.toml"
design = "designs/hbf_top.json"

[vars]
flow = "base"                  # the flow variant judged: -D flow=NAME

[files]
synth = "build/hbf_top/synth/hbf_top.v"
def = "build/hbf_top/results/asap7/hbf_top/$flow/6_final.def"
gds = "build/hbf_top/results/asap7/hbf_top/$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbf_top.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "hbf_slice"
lef = "build/hbf_slice/base/hbf_slice.lef"
gds = "build/hbf_slice/results/asap7/hbf_slice/base/6_final.gds"
lib = { slow = "build/hbf_slice/base/hbf_slice_slow.lib", typical = "build/hbf_slice/base/hbf_slice_typical.lib", fast = "build/hbf_slice/base/hbf_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=virus"
