# Gopalganj-HBF

Gopalganj-HBF is the downlink hybrid-beamforming precoder of a millimeter-wave radio unit, in ASAP7
at 1,228.8 MHz. Four slice partitions (`hbf_slice`) each precode one 400 MHz carrier from 4 layers
onto 8 digital chains. A shared top (`hbf_top`) parses the channel stream, computes zero-forcing
precoders with one QR engine for all four slices, and drives the analog beamformer with codewords.
The block holds 26 SRAMs: six 256x128 in each slice and two 256x256 codebooks at the top.

![slice after placement](runs/slice_placed.png)

The slice after placement: the six store SRAMs in pairs along the north edge, the four apply
columns as bands below them.

## Status

The design is **not signed off**. The slice signs off alone (`SIGNOFF PASS`, slice sign-off 2 in
`runs/runs.rst`). The top is routed to a merged GDS with its four slices, and its first whole
sign-off run failed eight checks. Those still open stand in `signoff/pending` with their figures; the
setup miss and the control mutants have since cleared. The table
gives the targets against the figures of the runs named in its last column; `runs/runs.rst` names
the commit of each run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 813.8 ps | at least 0 | slice +17.5 ps; top -4.4 ps (17 endpoints) in its first run, met in the CI build of commit 23d6167 | slice sign-off 2, top sign-off 1, CI layout check |
| hold slack, FF | at least 0 | slice +7.5 ps; top +6.8 ps | slice sign-off 2, top sign-off 1 |
| symbol_cycles | at most 6,336 | 6,336 | bench `+test=sustained` |
| qr_group_cycles | at most 581 | 347 | bench `+test=sustained` |
| apply_latency_cycles | at most 10 | 8 | bench `+test=sustained` |
| static IR, slice (virus run) | 0.4% | 0.133% | slice sign-off 2 |
| static IR, top, from the bumps (virus run) | 2.0% | 1.04% | top sign-off 1 |
| cells, all levels | about 310,000 (estimate) | 180,173 synthesized | top sign-off 1 |
| slice utilization | 62% at the floorplan | 62.7% floorplan, 64.8% routed | slice trial, slice sign-off 2 |
| clock insertion from the pin | at most 650 ps | 495 to 590 ps (SS, flow's own timing) | top flow |
| skew in a slice / across the block | 60 / 120 ps | 22 ps / 94.5 ps (SS) | slice sign-off 2, top flow |
| SLVT share | at most 35% | 13.8% of the routed slice | slice trial |
| scan chains | 72 at the top, 16 a slice, under 700 flops | 72 of 452 to 457 flops; 16 of 390 | top flow, slice trial |

The cell count is about half the estimate: both levels came out smaller at their first synthesis,
and the plan was corrected rather than padded (see the plan's Trial synthesis section). The top's
scan, clock tree and slack rows come from the flow's own reports where sign-off has no figure.

Open, besides the pending rows: the top's custom clock trunk of the plan (the stock tree is used),
the project's own checks of flat timing, the power ratio and the scan-shift simulation on the
routed top, and the Liberty, LEF and SPEF hand-off targets of the top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `sim/` | behavioural models of the SRAM macros and the clock gate |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing settings and scripts |
| `checks/` | the project's own checks (floorplan, bumps, and the targets the sign-off does not measure) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, Yosys, KLayout and Verilator, and the four tools that `tools/README.rst`
names with their versions and the steps they run.

## Building and testing

```
make test          # what CI runs (.ci/run calls it)
make -C flow/hbf_slice finish placed views
make -C flow/hbf_top finish placed
signoff run signoff/hbf_slice.toml
signoff run signoff/hbf_top.toml
```

`make test` runs, at both levels, the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size to GDS, the early sign-off on the placed DEF, the floorplan check, the
sign-off command's placement, macro, grid, routing, slack and constraint checks on the routed
layout, and the equivalence proof of the routed netlist against the RTL. A miss fails it unless
`signoff/pending` lists it.

`build/` holds every result and is never committed.
