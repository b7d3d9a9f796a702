# Gopalganj-HBF

Gopalganj-HBF is the downlink hybrid-beamforming precoder of a millimeter-wave radio unit, in ASAP7
at 1,228.8 MHz. Four slice partitions (`hbf_slice`) each precode one 400 MHz carrier from 4 layers
onto 8 digital chains. A shared top (`hbf_top`) parses the channel stream, computes zero-forcing
precoders with one QR engine for all four slices, and drives the analog beamformer with codewords.
The block holds 26 SRAMs: six 256x128 in each slice and two 256x256 codebooks at the top.

![top after routing](runs/top_routed.png)

The routed block: the four slices in two rows either side of the channel, the spine with the QR
engine, ingest and beam controller between them, and the two codebook SRAMs in the spine.

## Status

The RTL is frozen (see the plan's RTL freeze section for the areas at placement and the outline).
The design is **not signed off**. The sign-off figures below come from the whole runs slice
sign-off 3 (commit 99290b1) and top sign-off 2 (commit 90b9063) in `runs/runs.rst`, the others from
the project's own checks on the same layouts, as the last column names.

- `hbf_slice`: **SIGNOFF PASS** in a whole run (slice sign-off 3).
- `hbf_top`: its whole run passed 28 checks and failed `ir` alone. The sign-off drop analysis draws
  each slice pin's current from a single node, which reads 5.79% (VDD) and 5.66% (VSS) against
  2.0%. That row is pending as a tool item, and the project's `ir-slices` check stands in with the
  slice pins cut at the top's strap pitch: VDD 2.10% (a miss, at the east-edge output buffers in a
  corner) and VSS 1.93%.
- Open besides: flat hold across the hierarchy misses by 13.0 ps at FF on the stream inputs, the
  power ratio is 1.28 against 1.3 when every SRAM is taken at its stated power (2.12 with SRAM power
  by access), and the plan's custom clock trunk is not built (the stock tree meets the insertion,
  skew and port-register targets). Each stands in `signoff/pending` or in the run record with its
  figure.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 813.8 ps | at least 0 | slice +21.6 ps, top +6.6 ps | sign-off |
| hold slack, FF | at least 0 | slice +8.0 ps, top +0.4 ps | sign-off |
| flat timing across the hierarchy, both modes and corners | at least 0 | setup met, hold -13.0 ps at FF | `make -C checks flat-timing` |
| symbol_cycles | at most 6,336 | 6,336 | bench `+test=sustained` |
| qr_group_cycles | at most 581 | 347 | bench `+test=sustained` |
| apply_latency_cycles | at most 10 | 8 | bench `+test=sustained` |
| static IR, slice (virus run) | 0.4% | 0.162% | sign-off |
| static IR, top, from the bumps (virus run) | 2.0% | 5.79% (sign-off, one node a slice pin); 2.10% VDD and 1.93% VSS with the pins cut | sign-off, `ir-slices` |
| virus power against sustained, whole block | at least 1.3 | 2.12 (SRAM power by access), 1.28 (SRAMs at stated power) | `make -C checks power-ratio` |
| coverage, lines and branches | 90% each | slice 99.3% and 98.3%, top 99.1% and 97.6% | sign-off |
| cells, all levels | about 310,000 (estimate) | 180,051 synthesized | sign-off |
| slice utilization | 62% at the floorplan | 62.7% floorplan, 64.9% routed | `make -C checks utilization` |
| clock insertion from the pin | at most 650 ps | 548.6 ps (SS), 352.2 ps (FF) | `make -C checks clock-tree` |
| skew in a slice / across the block | 60 / 120 ps | 22.0 / 39.1 ps (SS), 18.3 / 41.6 ps (FF) | `make -C checks clock-tree` |
| top port registers about their mean | within 30 ps | 19.0 ps (SS), 8.0 ps (FF) | `make -C checks clock-tree` |
| SLVT share | at most 35% | 13.4% of the block's cells | `make -C checks slvt` |
| scan chains | 72 at the top, 16 a slice, under 700 flops | 72 chains holding the block's 32,523 flops, and a slice's 16 chains of 390, flushed | `make -C checks scan-shift` |

The cell count is about half the estimate: both levels came out smaller at their first synthesis,
and the plan was corrected rather than padded (see the plan's Trial synthesis section). The IR maps
of both levels and both analyses are in `runs/` (`ir_*.png`).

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
`$FLOW_HOME` with OpenROAD, OpenSTA (`sta`), Yosys, KLayout and Verilator, KLayout's Python module
in `$PYTHON_EXE` for the hand-off's read-back, and the four tools that `tools/README.rst` names
with their versions and the steps they run.

## Building and testing

```
make test          # what CI runs (.ci/run calls it)
make handoff       # views, activity, IR maps and timing of both levels, with a manifest, in build/handoff
make handoff-check # every hand-off view read back in a clean session, and once damaged
make signoff       # an empty build folder to the views, the whole sign-off of both levels, the own checks
                   # and the hand-off
make -C checks all # the project's own checks on the built layouts
```

`make test` runs, at both levels, the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size to GDS, the early sign-off on the placed DEF, the floorplan check, the
sign-off command's placement, macro, grid, routing, slack and constraint checks on the routed
layout, and the equivalence proof of the routed netlist against the RTL. A miss fails it unless
`signoff/pending` lists it. The own checks (flat timing, clock tree, utilization, SLVT share, bumps,
power ratio, the top's drop with the slices drawn along their pins, four-state reset and scan
shift) run in `make signoff` and `make -C checks all`, not in CI.

`build/` holds every result and is never committed.
