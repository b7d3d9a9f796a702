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

**Release 1.2 (chain samples rounded half to even, as an ECO) is commit 8f01456.** The ECO on
release 1.1's routed slice is built by `make top-eco` from the patches in `eco/round_half_even`
(records Rounding ECO and Release 1.2 in `runs/`). `make signoff` in a clean clone of commit
8f01456, beside the project's lock, from an empty build folder, rebuilt release 1.1 (both final
DEFs equal to its digests), built the ECO and ran:

- `hbf_slice_eco`: **SIGNOFF PASS with `--release`** (30 checks passed, the lock among them), with
  setup +16.4 ps, hold +7.6 ps, drop 0.162% / 0.147%, 60.2 mW. Its frozen check keeps pins,
  outline, placement and clock tree except for 8 removed and 34 resized cells, and the change's size
  is within the goals set from the patch's cones (663 cells added, 8 removed, 290 resized, 34 moved,
  2,383 nets rerouted). The rounding stage's worst path went from +33.3 ps (release 1.1) to
  +16.4 ps. Where the ECO's cells went is drawn in `runs/slice_eco_cells.png`.
- `hbf_top_eco` (the top's database unchanged, its GDS merged with the new slice, timed on the new
  slice views): **SIGNOFF PASS with `--release`** (31 checks passed), with setup +25.3 ps, hold
  +6.4 ps, drop 1.44% VDD and 1.20% VSS (limit 2.0%), DRC, LVS and levels (the slice's passing run).
  Its frozen check found no change to pins, pin order, outline, netlist or placement, so all five
  size goals are 0. The check's start is release 1.1's final top DEF read into the open OpenROAD's
  database (`make top-frozen-start`), the one form of the start that the check both reads and
  compares with a final DEF equal to it; the candidate's `tool:` rows are gone and
  `signoff/pending` is empty.
- Own checks on the ECO'd views (`make checks-eco`, in the same command): all passed, with flat
  timing +2.8 ps setup at SS and +2.9 ps hold at FF, clock tree, utilization, SLVT 15.1%, bumps,
  power ratio 1.38, ir-slices 1.436% / 1.194%, four-state, scan shift and the interface runs.
- Hand-off (`make handoff-eco`): the package was built from these views (58 files in its
  manifest), but its read-back failed in that command on a fault of the project's own script, which
  followed the link of `build/` and then found no judged DEF (fixed in commit 0a215ce). With the fix
  pulled into the same clone, the read-back passed all 34 lines, the slack of both levels in both
  modes at SS and FF equal to sign-off's to 0.01 ps, and the four damaged copies each failed.
  `make signoff` itself therefore ended with exit status 2; its two sign-off runs and the own checks
  passed.

After the release run, commit 43386ce worked through the sign-off's surviving mutants (record
Release 1.2, Surviving mutants). Five are proved silent under the port rules (`make
mutant-proofs`, `formal/mutants`). The sixth, 110, breaks the slice's flip rule at its store port,
which the sign-off bench may not reach: the new interface run `flip_edge` of the own checks watches
that port, passes on the design and fails on the mutant. The bench's change (declared taps and the
new run, which sign-off does not select) was checked at that commit with the lock, design, bench,
coverage and mutant checks of both levels and the slice's gate-level runs (`--only`, all passed,
with the release's figures); it was not part of the release run.

Open: no single `make signoff` has ended with status 0 on release 1.2 (this one stopped on the
read-back's fault, fixed after it); the flat timing margin and the top's min_period check read +2.8
ps on the flow's extraction of the slice, below the +10 ps aimed for (sign-off's extraction gives
the slice +16.4 ps), from the loads that the patch adds to old nets (record Release 1.2 candidate);
sign-off still counts mutant 110 as a survivor, since its bench cannot watch the store port; CI has
not yet run on the commits after 66ac613, whose CI run passed in 26 minutes (a fresh clone of
43386ce passed `make test` here in 30.0 minutes beside other runs). SRAM timing and power rest on
the kit's typical-only SRAM views and the specification's per-macro estimates.

The rest of this section is release 1.1's, which stays the package for an integrator who has not
moved to 1.2. The table below gives release 1.2's figures.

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

The RTL of release 1.1 is frozen (see the plan's RTL freeze section).

Open at release 1.1: six mutant survivors were listed in its run records as unreachable or allowed;
release 1.2's work on the same six found one of them reachable (record Release 1.2). SRAM timing and power rest on the kit's typical-only SRAM views and the
specification's per-macro estimates. The first clean-clone attempt at release 1.0 (commit f5c6f89)
found that the slice abstract's supply pins had been built whole since commit 71fbf8e, unseen by the
working build; commit 4ec5663 fixed the build and makes it fail when the pins are not cut (see the
record Release 1.0).

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C, 813.8 ps | at least 0 (aim +10 ps) | slice +16.4 ps, top +25.3 ps | sign-off |
| hold slack, FF | at least 0 (aim +3 ps) | slice +7.6 ps, top +6.4 ps | sign-off |
| flat timing across the hierarchy, both modes, SS and FF | at least 0 | setup +2.8 ps, hold +2.9 ps | `make -C checks flat-timing` |
| symbol_cycles | at most 6,336 | 6,336 | bench `+test=sustained` |
| qr_group_cycles | at most 581 | 347 | bench `+test=sustained` |
| apply_latency_cycles | at most 10 | 8 | bench `+test=sustained` |
| static IR, slice (virus run) | 0.4% | 0.162% | sign-off |
| static IR, top, from the bumps (virus run) | 2.0% | 1.439% VDD, 1.196% VSS (1.436% and 1.194% in the ir-slices cross-check) | sign-off |
| virus power against sustained, whole block, SRAMs at stated power | at least 1.3 | 1.38 (240.8 against 174.3 mW; 2.25 with SRAM power by access) | `make -C checks power-ratio` |
| coverage, lines and branches | 90% each | slice 99.3% and 98.3%, top 99.1% and 97.6% | sign-off |
| cells, all levels | about 310,000 (estimate) | 181,092 synthesized (4 x 36,825 + 33,792) | sign-off |
| slice utilization | 62% at the floorplan | 62.7% floorplan, 65.2% routed | `make -C checks utilization` |
| clock insertion from the pin | at most 650 ps | 571.2 ps (SS), 344.5 ps (FF) | `make -C checks clock-tree` |
| skew in a slice / across the block | 60 / 120 ps | 21.0 / 38.4 ps (SS), 17.9 / 24.0 ps (FF) | `make -C checks clock-tree` |
| top port registers about the block's mean | within 30 ps | 12.2 ps (SS), 12.9 ps (FF) | `make -C checks clock-tree` |
| SLVT share | at most 35% | 15.1% of the block's cells | `make -C checks slvt` |
| scan chains | 72 at the top, 16 a slice, under 700 flops | every chain flushed | `make -C checks scan-shift` |
| die area | slice 23,400 um2, top 140,700 um2 | 23,391 and 140,622 um2 | sign-off |

Sign-off figures come from the release 1.2 runs (record Release 1.2, commit 8f01456), the others
from the project's own checks in the same `make signoff` run, as the last column names. Release
1.1's figures are in its record. The ECO moved the slice's setup slack from +21.6 to +16.4 ps, its
hold slack from +8.0 to +7.6 ps and the flat setup slack from +12.5 to +2.8 ps, and the others by
little (virus power against sustained 238.3 against 172.7 mW before).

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
| `formal/` | proofs that surviving mutants of the sign-off change no output under the port rules |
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
make top-eco       # release 1.1's layouts, then the rounding ECO on the slice and the top's new GDS
make release-1-1-check  # release 1.1's final DEFs against their digests
make eco-image     # where the ECO's cells went on the slice (runs/slice_eco_cells.png is a copy)
make top-frozen-start  # the start of the top's frozen check, release 1.1's top in the open OpenROAD's database
make mutant-proofs # the proofs of formal/mutants and their bad input
make handoff       # views, activity, IR maps and timing of both levels, with a manifest, in build/handoff
make handoff-check # every hand-off view read back in a clean session, and once damaged
make signoff       # an empty build folder to release 1.1's layouts and the ECO, the whole release
                   # sign-off run of each ECO configuration (--release, 10 jobs), the own checks,
                   # the hand-off on the ECO'd views and the mutant proofs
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
the ECO'd layouts, and the proof of the ECO'd slice netlist against the patched RTL. The top's goals
(three of them bench figures, which its layout run does not have) and the constraint checks (half an
hour at the top) are left to the sign-off run. A miss fails it unless `signoff/pending` lists it.

CI's wall time: the CI run of commit 66ac613 passed in 1,567 s (26 min), within the aim of 30
minutes. Since then `make test` also writes the top's frozen start (seconds) and runs the top's
frozen check in place of the DEF comparison. `make test` with an empty HOME in a fresh clone of
commit 43386ce on this machine passed in 1,801 s (30.0 min), beside the release run's own checks
and hand-off; CI itself has not run on the commits after 66ac613 yet.

The own checks (flat timing, clock tree, utilization, SLVT share, bumps,
power ratio, the top's drop with the slices drawn along their pins as a cross-check of sign-off's,
four-state reset, scan shift and the interface runs that the sign-off bench leaves out) run in
`make signoff` and `make -C checks all`, not in CI. `make -C checks cases` runs each of them once on
an input that it must reject.

`build/` holds every result and is never committed.
