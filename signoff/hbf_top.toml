include = "signoff/hbf_top.limits.toml"
design = "designs/hbf_top.json"

[vars]
flow = "base"                  # the flow variant judged: -D flow=NAME
slice_flow = "base"            # the slice variant it holds: -D slice_flow=NAME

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
lef = "build/hbf_slice/$slice_flow/hbf_slice.lef"
gds = "build/hbf_slice/results/asap7/hbf_slice/$slice_flow/6_final.gds"
lib = { slow = "build/hbf_slice/$slice_flow/hbf_slice_slow.lib", typical = "build/hbf_slice/$slice_flow/hbf_slice_typical.lib", fast = "build/hbf_slice/$slice_flow/hbf_slice_fast.lib" }

# SCAN
# The top's scan segments drive the slices' scan inputs in the layout, where the RTL takes them
# straight from the ports. The slice's own sign-off proves that with scan_en at 0 its scan inputs
# reach no register or output, so the functional comparison holds them at 0 in both designs.
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, with segments of the top's flops ahead of the slices' chains"

# POWER
[power]
workload = "test=virus"
# The bump feed points below are written by checks/bumps.tcl from the final DEF (bumps target of
# flow/hbf_top/Makefile) and copied here; checks/bump_check.py holds the two to each other.
sources.VDD = [["M9", 6.168, 17.230], ["M9", 6.168, 23.230], ["M9", 6.168, 29.230], ["M9", 10.168, 17.230], ["M9", 10.168, 23.230], ["M9", 10.168, 29.230], ["M9", 106.168, 17.230], ["M9", 106.168, 23.230], ["M9", 106.168, 29.230], ["M9", 110.168, 17.230], ["M9", 110.168, 23.230], ["M9", 110.168, 29.230], ["M9", 206.168, 17.230], ["M9", 206.168, 23.230], ["M9", 206.168, 29.230], ["M9", 210.168, 17.230], ["M9", 210.168, 23.230], ["M9", 210.168, 29.230], ["M9", 306.168, 17.230], ["M9", 306.168, 23.230], ["M9", 306.168, 29.230], ["M9", 310.168, 17.230], ["M9", 310.168, 23.230], ["M9", 310.168, 29.230], ["M9", 406.168, 17.230], ["M9", 406.168, 23.230], ["M9", 406.168, 29.230], ["M9", 410.168, 17.230], ["M9", 410.168, 23.230], ["M9", 410.168, 29.230], ["M9", 56.168, 67.230], ["M9", 56.168, 73.230], ["M9", 56.168, 79.230], ["M9", 60.168, 67.230], ["M9", 60.168, 73.230], ["M9", 60.168, 79.230], ["M9", 156.168, 67.230], ["M9", 156.168, 73.230], ["M9", 156.168, 79.230], ["M9", 160.168, 67.230], ["M9", 160.168, 73.230], ["M9", 160.168, 79.230], ["M9", 256.168, 67.230], ["M9", 256.168, 73.230], ["M9", 256.168, 79.230], ["M9", 260.168, 67.230], ["M9", 260.168, 73.230], ["M9", 260.168, 79.230], ["M9", 356.168, 67.230], ["M9", 356.168, 73.230], ["M9", 356.168, 79.230], ["M9", 360.168, 67.230], ["M9", 360.168, 73.230], ["M9", 360.168, 79.230], ["M9", 456.168, 67.230], ["M9", 456.168, 73.230], ["M9", 456.168, 79.230], ["M9", 460.168, 67.230], ["M9", 460.168, 73.230], ["M9", 460.168, 79.230], ["M9", 6.168, 117.230], ["M9", 6.168, 123.230], ["M9", 6.168, 129.230], ["M9", 10.168, 117.230], ["M9", 10.168, 123.230], ["M9", 10.168, 129.230], ["M9", 106.168, 117.230], ["M9", 106.168, 123.230], ["M9", 106.168, 129.230], ["M9", 110.168, 117.230], ["M9", 110.168, 123.230], ["M9", 110.168, 129.230], ["M9", 206.168, 117.230], ["M9", 206.168, 123.230], ["M9", 206.168, 129.230], ["M9", 210.168, 117.230], ["M9", 210.168, 123.230], ["M9", 210.168, 129.230], ["M9", 306.168, 117.230], ["M9", 306.168, 123.230], ["M9", 306.168, 129.230], ["M9", 310.168, 117.230], ["M9", 310.168, 123.230], ["M9", 310.168, 129.230], ["M9", 406.168, 117.230], ["M9", 406.168, 123.230], ["M9", 406.168, 129.230], ["M9", 410.168, 117.230], ["M9", 410.168, 123.230], ["M9", 410.168, 129.230], ["M9", 56.168, 167.230], ["M9", 56.168, 173.230], ["M9", 56.168, 179.230], ["M9", 60.168, 167.230], ["M9", 60.168, 173.230], ["M9", 60.168, 179.230], ["M9", 156.168, 167.230], ["M9", 156.168, 173.230], ["M9", 156.168, 179.230], ["M9", 160.168, 167.230], ["M9", 160.168, 173.230], ["M9", 160.168, 179.230], ["M9", 256.168, 167.230], ["M9", 256.168, 173.230], ["M9", 256.168, 179.230], ["M9", 260.168, 167.230], ["M9", 260.168, 173.230], ["M9", 260.168, 179.230], ["M9", 356.168, 167.230], ["M9", 356.168, 173.230], ["M9", 356.168, 179.230], ["M9", 360.168, 167.230], ["M9", 360.168, 173.230], ["M9", 360.168, 179.230], ["M9", 456.168, 167.230], ["M9", 456.168, 173.230], ["M9", 456.168, 179.230], ["M9", 460.168, 167.230], ["M9", 460.168, 173.230], ["M9", 460.168, 179.230], ["M9", 6.168, 217.230], ["M9", 6.168, 223.230], ["M9", 6.168, 229.230], ["M9", 10.168, 217.230], ["M9", 10.168, 223.230], ["M9", 10.168, 229.230], ["M9", 106.168, 217.230], ["M9", 106.168, 223.230], ["M9", 106.168, 229.230], ["M9", 110.168, 217.230], ["M9", 110.168, 223.230], ["M9", 110.168, 229.230], ["M9", 206.168, 217.230], ["M9", 206.168, 223.230], ["M9", 206.168, 229.230], ["M9", 210.168, 217.230], ["M9", 210.168, 223.230], ["M9", 210.168, 229.230], ["M9", 306.168, 217.230], ["M9", 306.168, 223.230], ["M9", 306.168, 229.230], ["M9", 310.168, 217.230], ["M9", 310.168, 223.230], ["M9", 310.168, 229.230], ["M9", 406.168, 217.230], ["M9", 406.168, 223.230], ["M9", 406.168, 229.230], ["M9", 410.168, 217.230], ["M9", 410.168, 223.230], ["M9", 410.168, 229.230], ["M9", 56.168, 267.230], ["M9", 56.168, 273.230], ["M9", 56.168, 279.230], ["M9", 60.168, 267.230], ["M9", 60.168, 273.230], ["M9", 60.168, 279.230], ["M9", 156.168, 267.230], ["M9", 156.168, 273.230], ["M9", 156.168, 279.230], ["M9", 160.168, 267.230], ["M9", 160.168, 273.230], ["M9", 160.168, 279.230], ["M9", 256.168, 267.230], ["M9", 256.168, 273.230], ["M9", 256.168, 279.230], ["M9", 260.168, 267.230], ["M9", 260.168, 273.230], ["M9", 260.168, 279.230], ["M9", 356.168, 267.230], ["M9", 356.168, 273.230], ["M9", 356.168, 279.230], ["M9", 360.168, 267.230], ["M9", 360.168, 273.230], ["M9", 360.168, 279.230], ["M9", 456.168, 267.230], ["M9", 456.168, 273.230], ["M9", 456.168, 279.230], ["M9", 460.168, 267.230], ["M9", 460.168, 273.230], ["M9", 460.168, 279.230]]
sources.VSS = [["M9", 64.168, 17.230], ["M9", 64.168, 23.230], ["M9", 64.168, 29.230], ["M9", 68.168, 17.230], ["M9", 68.168, 23.230], ["M9", 68.168, 29.230], ["M9", 164.168, 17.230], ["M9", 164.168, 23.230], ["M9", 164.168, 29.230], ["M9", 168.168, 17.230], ["M9", 168.168, 23.230], ["M9", 168.168, 29.230], ["M9", 264.168, 17.230], ["M9", 264.168, 23.230], ["M9", 264.168, 29.230], ["M9", 268.168, 17.230], ["M9", 268.168, 23.230], ["M9", 268.168, 29.230], ["M9", 364.168, 17.230], ["M9", 364.168, 23.230], ["M9", 364.168, 29.230], ["M9", 368.168, 17.230], ["M9", 368.168, 23.230], ["M9", 368.168, 29.230], ["M9", 464.168, 17.230], ["M9", 464.168, 23.230], ["M9", 464.168, 29.230], ["M9", 468.168, 17.230], ["M9", 468.168, 23.230], ["M9", 468.168, 29.230], ["M9", 14.168, 67.230], ["M9", 14.168, 73.230], ["M9", 14.168, 79.230], ["M9", 18.168, 67.230], ["M9", 18.168, 73.230], ["M9", 18.168, 79.230], ["M9", 114.168, 67.230], ["M9", 114.168, 73.230], ["M9", 114.168, 79.230], ["M9", 118.168, 67.230], ["M9", 118.168, 73.230], ["M9", 118.168, 79.230], ["M9", 214.168, 67.230], ["M9", 214.168, 73.230], ["M9", 214.168, 79.230], ["M9", 218.168, 67.230], ["M9", 218.168, 73.230], ["M9", 218.168, 79.230], ["M9", 314.168, 67.230], ["M9", 314.168, 73.230], ["M9", 314.168, 79.230], ["M9", 318.168, 67.230], ["M9", 318.168, 73.230], ["M9", 318.168, 79.230], ["M9", 414.168, 67.230], ["M9", 414.168, 73.230], ["M9", 414.168, 79.230], ["M9", 418.168, 67.230], ["M9", 418.168, 73.230], ["M9", 418.168, 79.230], ["M9", 64.168, 117.230], ["M9", 64.168, 123.230], ["M9", 64.168, 129.230], ["M9", 68.168, 117.230], ["M9", 68.168, 123.230], ["M9", 68.168, 129.230], ["M9", 164.168, 117.230], ["M9", 164.168, 123.230], ["M9", 164.168, 129.230], ["M9", 168.168, 117.230], ["M9", 168.168, 123.230], ["M9", 168.168, 129.230], ["M9", 264.168, 117.230], ["M9", 264.168, 123.230], ["M9", 264.168, 129.230], ["M9", 268.168, 117.230], ["M9", 268.168, 123.230], ["M9", 268.168, 129.230], ["M9", 364.168, 117.230], ["M9", 364.168, 123.230], ["M9", 364.168, 129.230], ["M9", 368.168, 117.230], ["M9", 368.168, 123.230], ["M9", 368.168, 129.230], ["M9", 464.168, 117.230], ["M9", 464.168, 123.230], ["M9", 464.168, 129.230], ["M9", 468.168, 117.230], ["M9", 468.168, 123.230], ["M9", 468.168, 129.230], ["M9", 14.168, 167.230], ["M9", 14.168, 173.230], ["M9", 14.168, 179.230], ["M9", 18.168, 167.230], ["M9", 18.168, 173.230], ["M9", 18.168, 179.230], ["M9", 114.168, 167.230], ["M9", 114.168, 173.230], ["M9", 114.168, 179.230], ["M9", 118.168, 167.230], ["M9", 118.168, 173.230], ["M9", 118.168, 179.230], ["M9", 214.168, 167.230], ["M9", 214.168, 173.230], ["M9", 214.168, 179.230], ["M9", 218.168, 167.230], ["M9", 218.168, 173.230], ["M9", 218.168, 179.230], ["M9", 314.168, 167.230], ["M9", 314.168, 173.230], ["M9", 314.168, 179.230], ["M9", 318.168, 167.230], ["M9", 318.168, 173.230], ["M9", 318.168, 179.230], ["M9", 414.168, 167.230], ["M9", 414.168, 173.230], ["M9", 414.168, 179.230], ["M9", 418.168, 167.230], ["M9", 418.168, 173.230], ["M9", 418.168, 179.230], ["M9", 64.168, 217.230], ["M9", 64.168, 223.230], ["M9", 64.168, 229.230], ["M9", 68.168, 217.230], ["M9", 68.168, 223.230], ["M9", 68.168, 229.230], ["M9", 164.168, 217.230], ["M9", 164.168, 223.230], ["M9", 164.168, 229.230], ["M9", 168.168, 217.230], ["M9", 168.168, 223.230], ["M9", 168.168, 229.230], ["M9", 264.168, 217.230], ["M9", 264.168, 223.230], ["M9", 264.168, 229.230], ["M9", 268.168, 217.230], ["M9", 268.168, 223.230], ["M9", 268.168, 229.230], ["M9", 364.168, 217.230], ["M9", 364.168, 223.230], ["M9", 364.168, 229.230], ["M9", 368.168, 217.230], ["M9", 368.168, 223.230], ["M9", 368.168, 229.230], ["M9", 464.168, 217.230], ["M9", 464.168, 223.230], ["M9", 464.168, 229.230], ["M9", 468.168, 217.230], ["M9", 468.168, 223.230], ["M9", 468.168, 229.230], ["M9", 14.168, 267.230], ["M9", 14.168, 273.230], ["M9", 14.168, 279.230], ["M9", 18.168, 267.230], ["M9", 18.168, 273.230], ["M9", 18.168, 279.230], ["M9", 114.168, 267.230], ["M9", 114.168, 273.230], ["M9", 114.168, 279.230], ["M9", 118.168, 267.230], ["M9", 118.168, 273.230], ["M9", 118.168, 279.230], ["M9", 214.168, 267.230], ["M9", 214.168, 273.230], ["M9", 214.168, 279.230], ["M9", 218.168, 267.230], ["M9", 218.168, 273.230], ["M9", 218.168, 279.230], ["M9", 314.168, 267.230], ["M9", 314.168, 273.230], ["M9", 314.168, 279.230], ["M9", 318.168, 267.230], ["M9", 318.168, 273.230], ["M9", 318.168, 279.230], ["M9", 414.168, 267.230], ["M9", 414.168, 273.230], ["M9", 414.168, 279.230], ["M9", 418.168, 267.230], ["M9", 418.168, 273.230], ["M9", 418.168, 279.230]]
