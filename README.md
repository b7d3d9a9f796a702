# Gopalganj-HBF

Gopalganj-HBF is the downlink hybrid-beamforming precoder of a millimeter-wave radio unit, in ASAP7
at 1,228.8 MHz. Four slice partitions (`hbf_slice`) each precode one 400 MHz carrier from 4 layers
onto 8 digital chains. A shared top (`hbf_top`) parses the channel stream, computes zero-forcing
precoders with one QR engine for all four slices, and drives the analog beamformer with codewords.
The block holds 26 SRAMs: six 256x128 in each slice and two 256x256 codebooks at the top.

![top after routing](runs/top_routed.png)

The routed block: the four slices in two rows either side of the channel, the spine with the QR
engine, ingest and beam controller between them, and the two codebook SRAMs in the spine. The
clock trunk alone is drawn in `runs/top_clock.png`, the routed slice in `runs/slice_routed.png`.

## Status

**Release 2.0 is commit 6e28c35.** Two faults of release 1.2's RTL are repaired: a symbol has 33
groups at `COLUMNS = 2` (66 at 4), so that a two-column build serves the 200 MHz carrier it is
accepted for, and the QR engine serves slices in turn whatever the state of their store ports. The
second change is in the top's control logic, so both levels are built again by the flow, with the
rounding of release 1.2 folded into `rtl/` (plan, Changes after release 1.2). The layouts keep the
floorplan, pins, grid and clock scripts of release 1.2. The ECO's patches and scripts stay in
`eco/`, `signoff/*_eco.toml` and `flow/scripts`, outside the build and CI, and run at commit 1d4be2a.

`make signoff` in a clean clone of commit 6e28c35, beside the project's lock, from an empty build
folder, ended with exit status 0 after 2 h 50 min (record Release 2.0):

- `hbf_slice`: **SIGNOFF PASS with `--release`** (29 passed, lock and record among them).
- `hbf_top`: **SIGNOFF PASS with `--release`** (30 passed), whose levels check found the slice's
  passing run of the same command.
- Every own check, the hand-off with its read-back and the mutant proofs passed in the same command.

Its final DEFs of both levels equal those of the working build of that commit (record Release 2.0
candidate). Release 2.0 kept less margin than the plan aims at, though every limit was met: hold
+0.6 ps in the slice and +0.5 ps in the flat block against +3 ps, and setup +7.1 ps at the top
against +10 ps.

**Working build after release 2.0 (commit 87f1110), not a release.** Both levels now repair timing
once more on the routed extraction, one hold buffer next to each register pin under 10 ps, and at
the top the hold buffers that routing made needless leave the paths under 16 ps of setup. The top's
ECO list gives the ingest clock gate its SLVT flavour (record Route repair). RTL, pins, outline,
SRAM placement and grid are release 2.0's. Whole runs on the working build:

- `hbf_slice`: **SIGNOFF PASS** (28 passed) with `--record`, which wrote its figures to
  `runs/signoff.csv` and cannot be combined with `--release`. Setup +18.7 ps, hold +10.4 ps,
  drop 0.227%, 59.7 mW, mutants 29 of 30 and 18 of 20.
- `hbf_top`: **SIGNOFF PASS** (29 passed) with `--record`, whose levels check found the slice's
  passing run. Setup +14.5 ps, hold +8.0 ps, drop 1.450% VDD and 1.237% VSS (limit 2.0%), 281.1 mW,
  DRC and LVS passed, mutants 29 of 30 and 18 of 20.
- Own checks, the groups that `make signoff` runs beside the top's sign-off and after it: all
  passed, with flat timing +12.9 ps setup at SS and +10.1 ps hold at FF, clock tree, utilization,
  SLVT 14.7%, bumps, power ratio 1.38, ir-slices 1.447% / 1.235%, four-state, scan shift, the
  interface runs and the `COLUMNS = 2` build's bench (15 runs).
- Hand-off (`make handoff handoff-check`) from these views: 58 files in its manifest, all 34 lines
  of the read-back passed, the slack of both levels in both modes at SS and FF equal to sign-off's
  to 0.01 ps, and the four damaged copies each failed.

Open:

- The working build is not released: no clean-clone `make signoff` or CI run has covered it yet,
  so release 2.0 stays the package to integrate, with its margins as above.
- Sign-off still counts slice mutant 110 as a survivor, since its bench cannot watch the store port
  (the own interface run `flip_edge` catches it), and the other survivors rest on the proofs of
  `formal/mutants` and the record Rounding ECO.
- CI misses the specification's aim of 30 minutes. `make test` with an empty HOME in a fresh clone
  of commit 1a6ecaa passed in 64 minutes, beside the release run and the hand-off on the same 15
  cores. Its longest part is the top's layout check, whose constrained and exceptions checks took
  51 of those minutes after 12 minutes of flows. All of the checks stay in CI rather than move out of
  it. CI itself ran `make test` on the landing of commit ca688ac and passed in 3,455 s (58 min).
- The `COLUMNS = 2` build is simulated only, not synthesized or laid out, and the bench's `flip`,
  `backlog` and `disable_slot` runs are left out there, since they use fixed groups above 32.
- SRAM timing and power rest on the kit's typical-only SRAM views and the specification's
  per-macro estimates.

Release 1.2 (commit 8f01456) and release 1.1 (commit b596852) stay signed off as recorded (records
Release 1.2 and Release 1.1): `make signoff` from a clean clone of each gave SIGNOFF PASS with
`--release` at both levels. Release 1.2 is release 1.1's layouts with the rounding ECO on the slice.
The table below gives the working build's figures (commit 87f1110).

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 813.8 ps | at least 0 (aim +10 ps) | slice +18.7 ps, top +14.5 ps | sign-off |
| hold slack, FF | at least 0 (aim +3 ps) | slice +10.4 ps, top +8.0 ps | sign-off |
| flat timing across the hierarchy, both modes, SS and FF | at least 0 | setup +12.9 ps, hold +10.1 ps | `make -C checks flat-timing` |
| symbol_cycles | at most 6,336 | 6,336 | bench `+test=sustained` |
| qr_group_cycles | at most 581 | 347 | bench `+test=sustained` |
| apply_latency_cycles | at most 10 | 8 (10 on the `COLUMNS = 2` build) | bench `+test=sustained` |
| static IR, slice (virus run) | 0.4% | 0.227% | sign-off |
| static IR, top, from the bumps (virus run) | 2.0% | 1.450% VDD, 1.237% VSS (1.447% and 1.235% in the ir-slices cross-check) | sign-off |
| virus power against sustained, whole block, SRAMs at stated power | at least 1.3 | 1.38 (237.8 against 172.3 mW; 2.26 with SRAM power by access) | `make -C checks power-ratio` |
| coverage, lines and branches | 90% each | slice 99.3% and 98.3%, top 99.1% and 97.6% | sign-off |
| cells, all levels | about 310,000 (estimate) | 181,474 synthesized (4 x 36,825 + 34,174) | sign-off |
| slice utilization | 62% at the floorplan | 62.9% floorplan, 64.9% routed | `make -C checks utilization` |
| clock insertion from the pin | at most 650 ps | 570.8 ps (SS), 348.6 ps (FF) | `make -C checks clock-tree` |
| skew in a slice / across the block | 60 / 120 ps | 21.8 / 39.9 ps (SS), 18.0 / 28.5 ps (FF) | `make -C checks clock-tree` |
| top port registers about the block's mean | within 30 ps | 12.2 ps (SS), 10.1 ps (FF) | `make -C checks clock-tree` |
| SLVT share | at most 35% | 14.7% of the block's cells | `make -C checks slvt` |
| scan chains | 72 at the top, 16 a slice, under 700 flops | every chain flushed | `make -C checks scan-shift` |
| die area | slice 23,400 um2, top 140,700 um2 | 23,391 and 140,622 um2 | sign-off |

Sign-off figures come from the whole runs on the working build of commit 87f1110 (record Route
repair), the others from the project's own checks on the same layouts, as the last column names.
Release 2.0's figures are in its record, and release 1.2's in its own. The cell count is about
half the estimate: both levels came out smaller at their first synthesis, and the plan was corrected
rather than padded (see the plan's Trial synthesis section). The IR maps of both levels are in
`runs/` (`ir_*.png`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `sim/` | behavioural models of the SRAM macros and of the clock gate in its RVT, LVT and SLVT flavours |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing settings and scripts |
| `checks/` | the project's own checks (floorplan, bumps, and the targets the sign-off does not measure) |
| `formal/` | proofs that surviving mutants of the sign-off change no output under the port rules |
| `designs/` | the design files of sign-off: sources, bench, clocks and runs of each level |
| `eco/` | release 1.2's rounding ECO as patches, which run at commit 1d4be2a |
| `tests/` | the bad inputs of the own checks (`tests/cases`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, OpenSTA (`sta`), Yosys, KLayout and Verilator, SymbiYosys (`sby`) with Yices, KLayout's Python module
in `$PYTHON_EXE` for the hand-off's read-back, and the four tools that `tools/README.rst` names
with their versions and the steps they run.

## Building and testing

```
make test          # what CI runs (.ci/run calls it)
make layouts       # both levels from the RTL to GDS and their views
make early         # sign-off's early run of each level on its placed design
make floorplan-check  # the placed designs and the flow's settings against the floorplan and scan targets
make layout        # placement, macros, grid, routing, slack, constrained and exceptions of both levels
make equiv         # both routed netlists proved equal to the RTL
make columns-2     # the bench on the COLUMNS = 2 build
make mutant-proofs # the proofs of formal/mutants and their bad input
make -C checks all # the project's own checks on the built layouts
make -C checks cases  # each own check once on an input that it must reject
make handoff       # views, activity, IR maps and timing of both levels, with a manifest, in build/handoff
make handoff-check # every hand-off view read back in a clean session, and once damaged
make signoff       # an empty build folder to both layouts, the whole release sign-off run of each
                   # level (--release, 10 jobs), the own checks, the hand-off and the mutant proofs
```

`make test` builds both levels from the RTL to GDS, with the sign-off bench, coverage and mutant
checks of both levels in the background beside the flows. Once both are routed, it runs side by side
`signoff run --early` on each level's placed design, the floorplan and scan-target check, the
placement, macro, grid, routing, slack, constrained and exceptions checks of both routed levels, the
equivalence proof of each routed netlist, and the bench on the `COLUMNS = 2` build. A miss fails it
unless `signoff/pending` lists it, and `signoff/pending` is empty.

CI's wall time: a trial of `.ci/run` with an empty HOME in a fresh clone of commit 1a6ecaa passed in
3,845 s (64 min), over the aim of 30 minutes, beside a release run of `make signoff` and the
hand-off on the same machine. The flows took 12 minutes of it, the sign-off bench, coverage and
mutants ran beside them (27 minutes at the top), and the top's layout check (constrained and
exceptions) took 51 minutes after the flows.

The other own checks (flat timing, clock tree, utilization, SLVT share, bumps, power ratio, the top's
drop with the slices drawn along their pins as a cross-check of sign-off's, four-state reset, scan
shift and the interface runs that the sign-off bench leaves out) run in `make signoff` and
`make -C checks all`, not in CI.

`build/` holds every result and is never committed.
