include = "signoff/hbf_top.limits.toml"
design = "designs/hbf_top_eco.json"

# The top of release 1.1 with the ECO'd slices: its own database is unchanged, and its GDS is
# merged again with the new slice layout.
[files]
synth = "build/hbf_top/synth/hbf_top.v"
def = "build/hbf_top/results/asap7/hbf_top/eco/6_final.def"
gds = "build/hbf_top/results/asap7/hbf_top/eco/6_final.gds"

# FROZEN
# The start is release 1.1's final top DEF (held to its digest by make release-1-1-check), read into
# the open OpenROAD's database by make top-frozen-start: the check reads no database of the flow's
# newer schema, and refuses a start DEF whose text is the final DEF's, as it is here.
[frozen]
start = "build/hbf_top/frozen_start/6_final.odb"
keep = ["pins", "pin_order", "outline", "netlist", "placement"]
reason = "the ECO changes only the slices, whose pins and outline stay"

# SIZE OF THE CHANGE
# The top's own database does not change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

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
lef = "build/hbf_slice/eco/hbf_slice.lef"
gds = "build/hbf_slice/results/asap7/hbf_slice/eco/6_final.gds"
lib = { slow = "build/hbf_slice/eco/hbf_slice_slow.lib", typical = "build/hbf_slice/eco/hbf_slice_typical.lib", fast = "build/hbf_slice/eco/hbf_slice_fast.lib" }
report = "build/signoff/hbf_slice_eco/report.json"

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
sources.VDD = [["M9", 2.368, 17.230], ["M9", 2.368, 23.230], ["M9", 2.368, 29.230], ["M9", 6.268, 17.230], ["M9", 6.268, 23.230], ["M9", 6.268, 29.230], ["M9", 10.168, 17.230], ["M9", 10.168, 23.230], ["M9", 10.168, 29.230], ["M9", 102.368, 17.230], ["M9", 102.368, 23.230], ["M9", 102.368, 29.230], ["M9", 106.268, 17.230], ["M9", 106.268, 23.230], ["M9", 106.268, 29.230], ["M9", 110.168, 17.230], ["M9", 110.168, 23.230], ["M9", 110.168, 29.230], ["M9", 202.368, 17.230], ["M9", 202.368, 23.230], ["M9", 202.368, 29.230], ["M9", 206.268, 17.230], ["M9", 206.268, 23.230], ["M9", 206.268, 29.230], ["M9", 210.168, 17.230], ["M9", 210.168, 23.230], ["M9", 210.168, 29.230], ["M9", 302.368, 17.230], ["M9", 302.368, 23.230], ["M9", 302.368, 29.230], ["M9", 306.268, 17.230], ["M9", 306.268, 23.230], ["M9", 306.268, 29.230], ["M9", 310.168, 17.230], ["M9", 310.168, 23.230], ["M9", 310.168, 29.230], ["M9", 402.368, 17.230], ["M9", 402.368, 23.230], ["M9", 402.368, 29.230], ["M9", 406.268, 17.230], ["M9", 406.268, 23.230], ["M9", 406.268, 29.230], ["M9", 410.168, 17.230], ["M9", 410.168, 23.230], ["M9", 410.168, 29.230], ["M9", 52.368, 67.230], ["M9", 52.368, 73.230], ["M9", 52.368, 79.230], ["M9", 56.268, 67.230], ["M9", 56.268, 73.230], ["M9", 56.268, 79.230], ["M9", 60.168, 67.230], ["M9", 60.168, 73.230], ["M9", 60.168, 79.230], ["M9", 152.368, 67.230], ["M9", 152.368, 73.230], ["M9", 152.368, 79.230], ["M9", 156.268, 67.230], ["M9", 156.268, 73.230], ["M9", 156.268, 79.230], ["M9", 160.168, 67.230], ["M9", 160.168, 73.230], ["M9", 160.168, 79.230], ["M9", 252.368, 67.230], ["M9", 252.368, 73.230], ["M9", 252.368, 79.230], ["M9", 256.268, 67.230], ["M9", 256.268, 73.230], ["M9", 256.268, 79.230], ["M9", 260.168, 67.230], ["M9", 260.168, 73.230], ["M9", 260.168, 79.230], ["M9", 352.368, 67.230], ["M9", 352.368, 73.230], ["M9", 352.368, 79.230], ["M9", 356.268, 67.230], ["M9", 356.268, 73.230], ["M9", 356.268, 79.230], ["M9", 360.168, 67.230], ["M9", 360.168, 73.230], ["M9", 360.168, 79.230], ["M9", 452.368, 67.230], ["M9", 452.368, 73.230], ["M9", 452.368, 79.230], ["M9", 456.268, 67.230], ["M9", 456.268, 73.230], ["M9", 456.268, 79.230], ["M9", 460.168, 67.230], ["M9", 460.168, 73.230], ["M9", 460.168, 79.230], ["M9", 2.368, 117.230], ["M9", 2.368, 123.230], ["M9", 2.368, 129.230], ["M9", 6.268, 117.230], ["M9", 6.268, 123.230], ["M9", 6.268, 129.230], ["M9", 10.168, 117.230], ["M9", 10.168, 123.230], ["M9", 10.168, 129.230], ["M9", 102.368, 117.230], ["M9", 102.368, 123.230], ["M9", 102.368, 129.230], ["M9", 106.268, 117.230], ["M9", 106.268, 123.230], ["M9", 106.268, 129.230], ["M9", 110.168, 117.230], ["M9", 110.168, 123.230], ["M9", 110.168, 129.230], ["M9", 202.368, 117.230], ["M9", 202.368, 123.230], ["M9", 202.368, 129.230], ["M9", 206.268, 117.230], ["M9", 206.268, 123.230], ["M9", 206.268, 129.230], ["M9", 210.168, 117.230], ["M9", 210.168, 123.230], ["M9", 210.168, 129.230], ["M9", 302.368, 117.230], ["M9", 302.368, 123.230], ["M9", 302.368, 129.230], ["M9", 306.268, 117.230], ["M9", 306.268, 123.230], ["M9", 306.268, 129.230], ["M9", 310.168, 117.230], ["M9", 310.168, 123.230], ["M9", 310.168, 129.230], ["M9", 402.368, 117.230], ["M9", 402.368, 123.230], ["M9", 402.368, 129.230], ["M9", 406.268, 117.230], ["M9", 406.268, 123.230], ["M9", 406.268, 129.230], ["M9", 410.168, 117.230], ["M9", 410.168, 123.230], ["M9", 410.168, 129.230], ["M9", 52.368, 167.230], ["M9", 52.368, 173.230], ["M9", 52.368, 179.230], ["M9", 56.268, 167.230], ["M9", 56.268, 173.230], ["M9", 56.268, 179.230], ["M9", 60.168, 167.230], ["M9", 60.168, 173.230], ["M9", 60.168, 179.230], ["M9", 152.368, 167.230], ["M9", 152.368, 173.230], ["M9", 152.368, 179.230], ["M9", 156.268, 167.230], ["M9", 156.268, 173.230], ["M9", 156.268, 179.230], ["M9", 160.168, 167.230], ["M9", 160.168, 173.230], ["M9", 160.168, 179.230], ["M9", 252.368, 167.230], ["M9", 252.368, 173.230], ["M9", 252.368, 179.230], ["M9", 256.268, 167.230], ["M9", 256.268, 173.230], ["M9", 256.268, 179.230], ["M9", 260.168, 167.230], ["M9", 260.168, 173.230], ["M9", 260.168, 179.230], ["M9", 352.368, 167.230], ["M9", 352.368, 173.230], ["M9", 352.368, 179.230], ["M9", 356.268, 167.230], ["M9", 356.268, 173.230], ["M9", 356.268, 179.230], ["M9", 360.168, 167.230], ["M9", 360.168, 173.230], ["M9", 360.168, 179.230], ["M9", 452.368, 167.230], ["M9", 452.368, 173.230], ["M9", 452.368, 179.230], ["M9", 456.268, 167.230], ["M9", 456.268, 173.230], ["M9", 456.268, 179.230], ["M9", 460.168, 167.230], ["M9", 460.168, 173.230], ["M9", 460.168, 179.230], ["M9", 2.368, 217.230], ["M9", 2.368, 223.230], ["M9", 2.368, 229.230], ["M9", 6.268, 217.230], ["M9", 6.268, 223.230], ["M9", 6.268, 229.230], ["M9", 10.168, 217.230], ["M9", 10.168, 223.230], ["M9", 10.168, 229.230], ["M9", 102.368, 217.230], ["M9", 102.368, 223.230], ["M9", 102.368, 229.230], ["M9", 106.268, 217.230], ["M9", 106.268, 223.230], ["M9", 106.268, 229.230], ["M9", 110.168, 217.230], ["M9", 110.168, 223.230], ["M9", 110.168, 229.230], ["M9", 202.368, 217.230], ["M9", 202.368, 223.230], ["M9", 202.368, 229.230], ["M9", 206.268, 217.230], ["M9", 206.268, 223.230], ["M9", 206.268, 229.230], ["M9", 210.168, 217.230], ["M9", 210.168, 223.230], ["M9", 210.168, 229.230], ["M9", 302.368, 217.230], ["M9", 302.368, 223.230], ["M9", 302.368, 229.230], ["M9", 306.268, 217.230], ["M9", 306.268, 223.230], ["M9", 306.268, 229.230], ["M9", 310.168, 217.230], ["M9", 310.168, 223.230], ["M9", 310.168, 229.230], ["M9", 402.368, 217.230], ["M9", 402.368, 223.230], ["M9", 402.368, 229.230], ["M9", 406.268, 217.230], ["M9", 406.268, 223.230], ["M9", 406.268, 229.230], ["M9", 410.168, 217.230], ["M9", 410.168, 223.230], ["M9", 410.168, 229.230], ["M9", 52.368, 267.230], ["M9", 52.368, 273.230], ["M9", 52.368, 279.230], ["M9", 56.268, 267.230], ["M9", 56.268, 273.230], ["M9", 56.268, 279.230], ["M9", 60.168, 267.230], ["M9", 60.168, 273.230], ["M9", 60.168, 279.230], ["M9", 152.368, 267.230], ["M9", 152.368, 273.230], ["M9", 152.368, 279.230], ["M9", 156.268, 267.230], ["M9", 156.268, 273.230], ["M9", 156.268, 279.230], ["M9", 160.168, 267.230], ["M9", 160.168, 273.230], ["M9", 160.168, 279.230], ["M9", 252.368, 267.230], ["M9", 252.368, 273.230], ["M9", 252.368, 279.230], ["M9", 256.268, 267.230], ["M9", 256.268, 273.230], ["M9", 256.268, 279.230], ["M9", 260.168, 267.230], ["M9", 260.168, 273.230], ["M9", 260.168, 279.230], ["M9", 352.368, 267.230], ["M9", 352.368, 273.230], ["M9", 352.368, 279.230], ["M9", 356.268, 267.230], ["M9", 356.268, 273.230], ["M9", 356.268, 279.230], ["M9", 360.168, 267.230], ["M9", 360.168, 273.230], ["M9", 360.168, 279.230], ["M9", 452.368, 267.230], ["M9", 452.368, 273.230], ["M9", 452.368, 279.230], ["M9", 456.268, 267.230], ["M9", 456.268, 273.230], ["M9", 456.268, 279.230], ["M9", 460.168, 267.230], ["M9", 460.168, 273.230], ["M9", 460.168, 279.230]]
sources.VSS = [["M9", 64.168, 17.230], ["M9", 64.168, 23.230], ["M9", 64.168, 29.230], ["M9", 68.068, 17.230], ["M9", 68.068, 23.230], ["M9", 68.068, 29.230], ["M9", 71.968, 17.230], ["M9", 71.968, 23.230], ["M9", 71.968, 29.230], ["M9", 164.168, 17.230], ["M9", 164.168, 23.230], ["M9", 164.168, 29.230], ["M9", 168.068, 17.230], ["M9", 168.068, 23.230], ["M9", 168.068, 29.230], ["M9", 171.968, 17.230], ["M9", 171.968, 23.230], ["M9", 171.968, 29.230], ["M9", 264.168, 17.230], ["M9", 264.168, 23.230], ["M9", 264.168, 29.230], ["M9", 268.068, 17.230], ["M9", 268.068, 23.230], ["M9", 268.068, 29.230], ["M9", 271.968, 17.230], ["M9", 271.968, 23.230], ["M9", 271.968, 29.230], ["M9", 364.168, 17.230], ["M9", 364.168, 23.230], ["M9", 364.168, 29.230], ["M9", 368.068, 17.230], ["M9", 368.068, 23.230], ["M9", 368.068, 29.230], ["M9", 371.968, 17.230], ["M9", 371.968, 23.230], ["M9", 371.968, 29.230], ["M9", 464.168, 17.230], ["M9", 464.168, 23.230], ["M9", 464.168, 29.230], ["M9", 468.068, 17.230], ["M9", 468.068, 23.230], ["M9", 468.068, 29.230], ["M9", 471.968, 17.230], ["M9", 471.968, 23.230], ["M9", 471.968, 29.230], ["M9", 14.168, 67.230], ["M9", 14.168, 73.230], ["M9", 14.168, 79.230], ["M9", 18.068, 67.230], ["M9", 18.068, 73.230], ["M9", 18.068, 79.230], ["M9", 21.968, 67.230], ["M9", 21.968, 73.230], ["M9", 21.968, 79.230], ["M9", 114.168, 67.230], ["M9", 114.168, 73.230], ["M9", 114.168, 79.230], ["M9", 118.068, 67.230], ["M9", 118.068, 73.230], ["M9", 118.068, 79.230], ["M9", 121.968, 67.230], ["M9", 121.968, 73.230], ["M9", 121.968, 79.230], ["M9", 214.168, 67.230], ["M9", 214.168, 73.230], ["M9", 214.168, 79.230], ["M9", 218.068, 67.230], ["M9", 218.068, 73.230], ["M9", 218.068, 79.230], ["M9", 221.968, 67.230], ["M9", 221.968, 73.230], ["M9", 221.968, 79.230], ["M9", 314.168, 67.230], ["M9", 314.168, 73.230], ["M9", 314.168, 79.230], ["M9", 318.068, 67.230], ["M9", 318.068, 73.230], ["M9", 318.068, 79.230], ["M9", 321.968, 67.230], ["M9", 321.968, 73.230], ["M9", 321.968, 79.230], ["M9", 414.168, 67.230], ["M9", 414.168, 73.230], ["M9", 414.168, 79.230], ["M9", 418.068, 67.230], ["M9", 418.068, 73.230], ["M9", 418.068, 79.230], ["M9", 421.968, 67.230], ["M9", 421.968, 73.230], ["M9", 421.968, 79.230], ["M9", 64.168, 117.230], ["M9", 64.168, 123.230], ["M9", 64.168, 129.230], ["M9", 68.068, 117.230], ["M9", 68.068, 123.230], ["M9", 68.068, 129.230], ["M9", 71.968, 117.230], ["M9", 71.968, 123.230], ["M9", 71.968, 129.230], ["M9", 164.168, 117.230], ["M9", 164.168, 123.230], ["M9", 164.168, 129.230], ["M9", 168.068, 117.230], ["M9", 168.068, 123.230], ["M9", 168.068, 129.230], ["M9", 171.968, 117.230], ["M9", 171.968, 123.230], ["M9", 171.968, 129.230], ["M9", 264.168, 117.230], ["M9", 264.168, 123.230], ["M9", 264.168, 129.230], ["M9", 268.068, 117.230], ["M9", 268.068, 123.230], ["M9", 268.068, 129.230], ["M9", 271.968, 117.230], ["M9", 271.968, 123.230], ["M9", 271.968, 129.230], ["M9", 364.168, 117.230], ["M9", 364.168, 123.230], ["M9", 364.168, 129.230], ["M9", 368.068, 117.230], ["M9", 368.068, 123.230], ["M9", 368.068, 129.230], ["M9", 371.968, 117.230], ["M9", 371.968, 123.230], ["M9", 371.968, 129.230], ["M9", 464.168, 117.230], ["M9", 464.168, 123.230], ["M9", 464.168, 129.230], ["M9", 468.068, 117.230], ["M9", 468.068, 123.230], ["M9", 468.068, 129.230], ["M9", 471.968, 117.230], ["M9", 471.968, 123.230], ["M9", 471.968, 129.230], ["M9", 14.168, 167.230], ["M9", 14.168, 173.230], ["M9", 14.168, 179.230], ["M9", 18.068, 167.230], ["M9", 18.068, 173.230], ["M9", 18.068, 179.230], ["M9", 21.968, 167.230], ["M9", 21.968, 173.230], ["M9", 21.968, 179.230], ["M9", 114.168, 167.230], ["M9", 114.168, 173.230], ["M9", 114.168, 179.230], ["M9", 118.068, 167.230], ["M9", 118.068, 173.230], ["M9", 118.068, 179.230], ["M9", 121.968, 167.230], ["M9", 121.968, 173.230], ["M9", 121.968, 179.230], ["M9", 214.168, 167.230], ["M9", 214.168, 173.230], ["M9", 214.168, 179.230], ["M9", 218.068, 167.230], ["M9", 218.068, 173.230], ["M9", 218.068, 179.230], ["M9", 221.968, 167.230], ["M9", 221.968, 173.230], ["M9", 221.968, 179.230], ["M9", 314.168, 167.230], ["M9", 314.168, 173.230], ["M9", 314.168, 179.230], ["M9", 318.068, 167.230], ["M9", 318.068, 173.230], ["M9", 318.068, 179.230], ["M9", 321.968, 167.230], ["M9", 321.968, 173.230], ["M9", 321.968, 179.230], ["M9", 414.168, 167.230], ["M9", 414.168, 173.230], ["M9", 414.168, 179.230], ["M9", 418.068, 167.230], ["M9", 418.068, 173.230], ["M9", 418.068, 179.230], ["M9", 421.968, 167.230], ["M9", 421.968, 173.230], ["M9", 421.968, 179.230], ["M9", 64.168, 217.230], ["M9", 64.168, 223.230], ["M9", 64.168, 229.230], ["M9", 68.068, 217.230], ["M9", 68.068, 223.230], ["M9", 68.068, 229.230], ["M9", 71.968, 217.230], ["M9", 71.968, 223.230], ["M9", 71.968, 229.230], ["M9", 164.168, 217.230], ["M9", 164.168, 223.230], ["M9", 164.168, 229.230], ["M9", 168.068, 217.230], ["M9", 168.068, 223.230], ["M9", 168.068, 229.230], ["M9", 171.968, 217.230], ["M9", 171.968, 223.230], ["M9", 171.968, 229.230], ["M9", 264.168, 217.230], ["M9", 264.168, 223.230], ["M9", 264.168, 229.230], ["M9", 268.068, 217.230], ["M9", 268.068, 223.230], ["M9", 268.068, 229.230], ["M9", 271.968, 217.230], ["M9", 271.968, 223.230], ["M9", 271.968, 229.230], ["M9", 364.168, 217.230], ["M9", 364.168, 223.230], ["M9", 364.168, 229.230], ["M9", 368.068, 217.230], ["M9", 368.068, 223.230], ["M9", 368.068, 229.230], ["M9", 371.968, 217.230], ["M9", 371.968, 223.230], ["M9", 371.968, 229.230], ["M9", 464.168, 217.230], ["M9", 464.168, 223.230], ["M9", 464.168, 229.230], ["M9", 468.068, 217.230], ["M9", 468.068, 223.230], ["M9", 468.068, 229.230], ["M9", 471.968, 217.230], ["M9", 471.968, 223.230], ["M9", 471.968, 229.230], ["M9", 14.168, 267.230], ["M9", 14.168, 273.230], ["M9", 14.168, 279.230], ["M9", 18.068, 267.230], ["M9", 18.068, 273.230], ["M9", 18.068, 279.230], ["M9", 21.968, 267.230], ["M9", 21.968, 273.230], ["M9", 21.968, 279.230], ["M9", 114.168, 267.230], ["M9", 114.168, 273.230], ["M9", 114.168, 279.230], ["M9", 118.068, 267.230], ["M9", 118.068, 273.230], ["M9", 118.068, 279.230], ["M9", 121.968, 267.230], ["M9", 121.968, 273.230], ["M9", 121.968, 279.230], ["M9", 214.168, 267.230], ["M9", 214.168, 273.230], ["M9", 214.168, 279.230], ["M9", 218.068, 267.230], ["M9", 218.068, 273.230], ["M9", 218.068, 279.230], ["M9", 221.968, 267.230], ["M9", 221.968, 273.230], ["M9", 221.968, 279.230], ["M9", 314.168, 267.230], ["M9", 314.168, 273.230], ["M9", 314.168, 279.230], ["M9", 318.068, 267.230], ["M9", 318.068, 273.230], ["M9", 318.068, 279.230], ["M9", 321.968, 267.230], ["M9", 321.968, 273.230], ["M9", 321.968, 279.230], ["M9", 414.168, 267.230], ["M9", 414.168, 273.230], ["M9", 414.168, 279.230], ["M9", 418.068, 267.230], ["M9", 418.068, 273.230], ["M9", 418.068, 279.230], ["M9", 421.968, 267.230], ["M9", 421.968, 273.230], ["M9", 421.968, 279.230]]
