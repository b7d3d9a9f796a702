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

**Release 1.2 (chain samples rounded half to even, as an ECO) has a candidate, commit 7d59f27, that
is signed off at the slice and not at the top.** The ECO on release 1.1's routed slice is built by
`make top-eco` from the patches in `eco/round_half_even` (records Rounding ECO and Release 1.2
candidate in `runs/`). `make signoff` in a clean clone of commit 7d59f27, from an empty build
folder, rebuilt release 1.1 (both final DEFs equal to its digests), built the ECO and ran:

- `hbf_slice_eco`: **SIGNOFF PASS with `--release`** (29 checks passed), with setup +16.4 ps, hold
  +7.6 ps, drop 0.162% / 0.147%, 60.2 mW. Its frozen check keeps pins, outline, placement and clock
  tree except for 8 removed and 34 resized cells, and the change's size is within the goals set from
  the patch's cones (663 cells added, 8 removed, 290 resized, 34 moved, 2,383 nets rerouted). The
  rounding stage's worst path went from +33.3 ps (release 1.1) to +16.4 ps. Where the ECO's cells
  went is drawn in `runs/slice_eco_cells.png`.
- `hbf_top_eco` (the top's database unchanged, its GDS merged with the new slice, timed on the new
  slice views): **SIGNOFF FAIL with `--release`**: 28 checks passed, among them slack (setup
  +25.3 ps, hold +6.4 ps), ir (1.44% VDD, 1.20% VSS, limit 2.0%), DRC, LVS, bench, mutants, equiv
  and levels (the slice's passing run), and two failed: frozen, which stops because the top's final
  DEF equals its start byte for byte, and the goals on the change's size, which take their figures
  from it. Both are `tool:` rows in `signoff/pending` (tried again this session; see the record), and
  a comparison of the two DEFs in `make test` stands in. With `--release` nothing may be open, so
  the top is not signed off.
- Own checks on the ECO'd views (`make checks-eco`, in the same command): all passed, with flat
  timing +2.8 ps setup at SS and +2.9 ps hold at FF (release 1.1: +12.5 and +2.3 ps; the patch
  loads three nets of an old output-stage path, see the record), clock tree, utilization, SLVT
  15.1%, bumps, power ratio 1.38, ir-slices 1.436% / 1.194%, four-state, scan shift and the
  interface runs. `make -C checks cases` on the same build, run afterwards, showed each of the ten
  checks failing on its bad input.
- Lock: not applicable where the clone lay (no lock beside it); `--only lock` passed at both levels
  in a clone of the same commit beside the lock.
- Hand-off (`make handoff-eco`): it stopped in that command on a fault of the project's own script,
  which took the ECO run's start DEF for its final layout. With the fix (commits 96a0445 and
  d68e720) pulled into the same clone, its remaining steps built the package (58 files in its
  manifest) and read it back: all 38 lines passed, the slack of both levels in both modes at SS and
  FF equal to sign-off's to 0.01 ps, and the four damaged copies each failed. `make signoff` itself
  therefore ended with exit status 2 (the top's release run and that stop).
- CI: `make test` passed in a fresh clone of commit a4cfcb0 in 34 minutes (see Building and
  testing).

Open for release 1.2: the top's frozen check and its goals on the change's size (`tool:` rows, so
the top has no release pass); the flat timing margin of +2.8 ps, within the limit of 0 but below the
+10 ps aimed for, from the loads that the patch adds to old nets; `make signoff` was not run again
from a clean clone after the two hand-off fixes, so no single command has yet ended with status 0
on release 1.2; CI takes 34 minutes against the aim of 30. The mutant survivors are listed in the
record Release 1.2 candidate.

Until release 1.2 is signed off, release 1.1 is the release, and the rest of this section and the
table below are release 1.1's.

**Release 1.1 is commit b596852.** `make signoff` in a clean clone of that commit, from an empty
build folder, rebuilt both levels and signed both off with `--release` (record Release 1.1 in
`runs/`):

- `hbf_slice`: **SIGNOFF PASS** with `--release` (29 checks passed).
- `hbf_top`: **SIGNOFF PASS** with `--release` (30 checks passed), whose levels check found the
  slice's passing run of the same command.
- `make -C checks all`, in the same command, passed every own check on those layouts in one run:
  flat timing, clock tree, utilization, SLVT share, bumps, power ratio, ir-slices, four-state, scan
  shift and the interface runs (`overtake`, `prefetch` and `disable_slot`). `make -C checks cases`,
  run afterwards on the same build, showed each of them failing on a bad input (ten cases, each
  `ok`).
- `make handoff handoff-check`, also in the same command, built the hand-off package (58 files in
  its manifest) on those layouts and read it back in clean sessions: all 38 read-back lines passed,
  with the worst setup and hold slack of both levels in both modes at SS and FF equal to the sign-off
  runs' to 0.01 ps, and the four damaged copies (clock period cut, a net left out of the SPEF, no
  sign-off report, a pin renamed in the LEF) each failed as they should. The whole command took
  3 h 41 min on 15 cores and ended with exit status 0.

Release 1.1 differs from release 1.0 (commit 4ec5663, record Release 1.0, also signed off with
`--release` at both levels by the same command) in one cell: the top's ECO stage on the routed
database gives the ingest clock gate its LVT flavour of the same layout (record Top ECO). That lifted
the top's setup slack from +9.8 to +25.3 ps and its hold from +5.5 to +6.4 ps, and brought the
ingest registers' clock nearer the block's mean; drop and power are unchanged.

The RTL is frozen (see the plan's RTL freeze section); `signoff/pending` is empty. The figures below
are those of the release 1.1 runs and of the own checks in the same command.

Open: six mutant survivors, each shown unreachable or allowed by the bars by a hand-built copy, are
listed in the run records. SRAM timing and power rest on the kit's typical-only SRAM views and the
specification's per-macro estimates. The first clean-clone attempt at release 1.0 (commit f5c6f89)
found that the slice abstract's supply pins had been built whole since commit 71fbf8e, unseen by the
working build; commit 4ec5663 fixed the build and makes it fail when the pins are not cut (see the
record Release 1.0).

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 813.8 ps | at least 0 (aim +10 ps) | slice +21.6 ps, top +25.3 ps | sign-off |
| hold slack, FF | at least 0 (aim +3 ps) | slice +8.0 ps, top +6.4 ps | sign-off |
| flat timing across the hierarchy, both modes, SS and FF | at least 0 | setup +12.5 ps, hold +2.3 ps | `make -C checks flat-timing` |
| symbol_cycles | at most 6,336 | 6,336 | bench `+test=sustained` |
| qr_group_cycles | at most 581 | 347 | bench `+test=sustained` |
| apply_latency_cycles | at most 10 | 8 | bench `+test=sustained` |
| static IR, slice (virus run) | 0.4% | 0.162% | sign-off |
| static IR, top, from the bumps (virus run) | 2.0% | 1.433% VDD, 1.191% VSS (1.430% and 1.189% in the ir-slices cross-check) | sign-off |
| virus power against sustained, whole block, SRAMs at stated power | at least 1.3 | 1.38 (238.3 against 172.7 mW; 2.26 with SRAM power by access) | `make -C checks power-ratio` |
| coverage, lines and branches | 90% each | slice 99.3% and 98.3%, top 99.1% and 97.6% | sign-off |
| cells, all levels | about 310,000 (estimate) | 180,051 synthesized | sign-off |
| slice utilization | 62% at the floorplan | 62.7% floorplan, 64.9% routed | `make -C checks utilization` |
| clock insertion from the pin | at most 650 ps | 571.2 ps (SS), 344.5 ps (FF) | `make -C checks clock-tree` |
| skew in a slice / across the block | 60 / 120 ps | 22.0 / 38.4 ps (SS), 18.3 / 24.6 ps (FF) | `make -C checks clock-tree` |
| top port registers about the block's mean | within 30 ps | 12.0 ps (SS), 13.1 ps (FF) | `make -C checks clock-tree` |
| SLVT share | at most 35% | 14.9% of the block's cells | `make -C checks slvt` |
| scan chains | 72 at the top, 16 a slice, under 700 flops | every chain flushed | `make -C checks scan-shift` |
| die area | slice 23,400 um2, top 140,700 um2 | 23,391 and 140,622 um2 | sign-off |

Sign-off figures come from the release 1.1 runs (record Release 1.1, commit b596852; the slice's
equal slice sign-off 4 and release 1.0), the others from the project's own checks in the same
`make signoff` run, as the last column names.

The cell count is about half the estimate: both levels came out smaller at their first synthesis,
and the plan was corrected rather than padded (see the plan's Trial synthesis section). The IR maps
of both levels are in `runs/` (`ir_*.png`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `sim/` | behavioural models of the SRAM macros and of the clock gate in its RVT and LVT flavours |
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
make top-eco       # release 1.1's layouts, then the rounding ECO on the slice and the top's new GDS
make release-1-1-check  # release 1.1's final DEFs against their digests
make eco-image     # where the ECO's cells went on the slice (runs/slice_eco_cells.png is a copy)
make handoff       # views, activity, IR maps and timing of both levels, with a manifest, in build/handoff
make handoff-check # every hand-off view read back in a clean session, and once damaged
make signoff       # an empty build folder to release 1.1's layouts and the ECO, the whole release
                   # sign-off run of each ECO configuration (--release, 10 jobs), the own checks and
                   # the hand-off on the ECO'd views
make -C checks all # the project's own checks on the built layouts
make checks-eco    # the same checks on the ECO'd views
make handoff-eco   # the hand-off and its read-back on the ECO'd views
```

`make test` builds release 1.1 at both levels from the RTL to GDS and holds its final DEFs to the
digests of the release 1.1 clean-clone build (`runs/release_1_1.sha256`), so that release 1.1's own
checks, which ran in its CI and sign-off, are not repeated (`make release-1-1-tests` still runs them).
It then builds the rounding ECO on both levels and runs, against `signoff/pending`, the ECO
configurations' lock, design, bench, coverage and mutant checks on the patched RTL (at both levels,
in the background beside the build), the slice's frozen, goal, placement, macro, grid, routing and
slack checks and the top's lock, design, frozen, placement, macro, grid, routing and slack checks on
the ECO'd layouts, a comparison of the top's final DEF with release 1.1's, and the proof of the
ECO'd slice netlist against the patched RTL. The top's goals (three bench figures and the size of
the change, which are `tool:` rows) and the constraint checks (half an hour at the top) are left to
the sign-off run. A miss fails it unless `signoff/pending` lists it.

CI's wall time: `make test` with an empty HOME in a fresh clone of commit a4cfcb0 took 2,065 s
(34 min) and passed, on this machine's 15 cores, beside the own checks of the release run (the steps
of `.ci/run` before the test command were not timed). That is over the aim of 30 minutes. In that
run the two levels and the ECO took 19 minutes to GDS, both levels' layout checks side by side 15
more and the proof one; beside them, the benches of the slice and the top took 21 and 26 minutes
(their mutant runs most of it). The same target with the benches and the layout checks one after
the other (commit f586705) took 2,724 s. The last CI run on record, with release 1.1's checks
repeated, took 8,446 s and failed on the top's goals, which this target no longer runs.

The own checks (flat timing, clock tree, utilization, SLVT share, bumps,
power ratio, the top's drop with the slices drawn along their pins as a cross-check of sign-off's,
four-state reset, scan shift and the interface runs that the sign-off bench leaves out) run in
`make signoff` and `make -C checks all`, not in CI. `make -C checks cases` runs each of them once on
an input that it must reject.

`build/` holds every result and is never committed.
