Release 1.2: the rounding ECO signed off from a clean clone
===========================================================

``make signoff`` in a fresh clone of commit 8f01456, with an empty build folder, on the machine's
15 cores. The clone lay beside the project's lock this time, so the lock check ran in both release
runs. The commit differs from the candidate's (7d59f27, record Release 1.2 candidate) in the
hand-off's two fixes, the flat-timing summary and the start of the top's frozen check (below).

Started 14:18 UTC. Both levels of release 1.1 were at GDS by 14:26, and their final DEFs matched
the digests of release 1.1 (``build/hbf_slice/.../base/6_final.def: OK``, the same for the top).
The ECO'd slice was written at 14:29, the top's GDS and the frozen start by 14:32. The slice's
release run ended at 14:59 and the top's at 16:06. The own checks ran from 16:09 to 17:31
(power-ratio 4,422 s of it) and the hand-off's build step to 17:54. Its read-back then failed on a
fault of its own script (below), and the command ended at 17:55 with exit status 2 after 3 h 37 min.
From 16:07 on, the function checks of the later commits (below) shared the machine with it on four
cores, and from 17:35 a CI trial of ``make test``.

The ECO'd slice of the clean build equals the working build's (SHA-256 2d67b878... of the final
DEF), as it did for the candidate.

The top's frozen check
----------------------

The candidate's top failed its release run only on the frozen check and the goals on the change's
size: the check stopped with "frozen.start is the final layout itself", because the ECO leaves the
top's database as it was. The check reads its start through the open OpenROAD, whose database
schema (0.129) is older than the flow's (0.139). Release 1.1's final top DEF, read by the open
OpenROAD and written as its database (``make top-frozen-start``, part of ``make top-eco``), is a
start that the check reads and compares. With it the check compared pins, pin order, outline,
netlist and placement, found no change, and gave the goals their figures (0 cells added, removed,
resized and moved, 0 nets rerouted). The three ``tool:`` rows left ``signoff/pending``, which is
empty.

Release runs
------------

Both configurations passed with ``--release``::

    SIGNOFF PASS hbf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

From the top's run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 259 s
    PASS  frozen       5 of 5 items passed, 296 s
    PASS  ir           2 of 2 items passed, 1841 s     1.4392 % VDD, 1.1959 % VSS (at most 2)
    PASS  mutants      2 of 2 items passed, 2900 s     29 of 30 caught; control 17 of 20
    PASS  drc          3 of 3 items passed, 3977 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s

=====================================  ======================  ======================
figure                                 hbf_slice_eco           hbf_top_eco
=====================================  ======================  ======================
setup slack (SS)                       +16.4 ps                +25.3 ps
hold slack (FF)                        +7.6 ps                 +6.4 ps
drop VDD / VSS (virus)                 0.162% / 0.147%         1.439% / 1.196%
virus power                            60.22 mW                283.41 mW
coverage, lines / branches             99.3% / 98.3%           99.1% / 97.6%
mutants caught, all / control          29 of 30 / 18 of 20     29 of 30 / 17 of 20
cells added / removed / resized        663 / 8 / 290           0 / 0 / 0
cells moved / nets rerouted            34 / 2,383              0 / 0
=====================================  ======================  ======================

Every figure equals the candidate's: the layouts are the same.

Own checks and hand-off
-----------------------

``make checks-eco`` in the same command passed every own check on the ECO'd views, from its
summary::

    ok   flat-timing (145 s)
    ok   clock-tree (71 s)
    ok   utilization (6 s)
    ok   slvt (3 s)
    ok   bumps (4 s)
    ok   power-ratio (4422 s)
    ok   ir-slices (261 s)
    ok   four-state (6 s)
    ok   scan-shift (7 s)
    ok   interface (5 s)

The figures equal the candidate's: flat setup +2.8 ps at SS and hold +2.9 ps at FF, clock insertion
571.2 ps (SS) and 344.5 ps (FF) at most, skew across the block 38.4 and 24.0 ps, port registers
within 12.2 and 12.9 ps of the block's mean, slice utilization 65.2% routed, SLVT 15.1% of the
block, power ratio 1.38 (virus 240.8 mW against sustained 174.3 mW), ir-slices 1.436% and 1.194%,
72 chains of 32,523 flops flushed, and the interface runs ``overtake``, ``prefetch``,
``disable_slot`` and ``random +seed=2``. The interface run ``flip_edge`` came after this commit
(below). ``make -C checks cases`` was not run again on this build; the candidate's build ran it
(record Release 1.2 candidate), and the new case is listed below.

``make handoff-eco`` built the hand-off package (58 files in its manifest, 17:54), and its read-back
failed every timing line of both levels::

    FAIL handoff timing hbf_slice func slow: the run of .../build/signoff/hbf_slice_eco/report.json
      did not judge .../build/hbf_slice/results/asap7/hbf_slice/eco/6_final.def

The run had read that DEF. The read-back's test (``checks/handoff_views.py``) made the final DEF's
folder absolute by following links, and in this clone ``build/`` is a link into the cache folder,
so the folder no longer ended in the run's own ``build/...`` name. The candidate's clone had a real
``build/`` folder and passed. The test now makes the path absolute without following links (commit
0a215ce). Pulled into the same clone, ``make -f tools/handoff.mk check cases`` with the ECO's
variables (17:56 to 18:04) passed all 34 read-back lines, among them::

    ok   handoff timing hbf_slice func slow: setup 16.43 ps against sign-off's 16.43, hold 24.56 ps against 24.56 (within 2 ps)
    ok   handoff timing hbf_top func fast: setup 154.76 ps against sign-off's 154.76, hold 6.38 ps against 6.38 (within 2 ps)
    ok   handoff manifest: 58 files listed, each with its size, SHA-256 and command

and each of its four damaged copies failed (clock period cut by 100 ps, a net left out of the SPEF,
no sign-off report, a pin renamed in the LEF). The files that name a commit in the package name
8f01456.

Surviving mutants
-----------------

The mutant runs left the same survivors as the candidate's: slice 9 (new logic, shown unreachable
in the record Rounding ECO), slice 108 and 110, top 11, 94, 100 and 107 (control mutants in modules
that the patch does not touch). Each of the six control survivors was built by hand as a copy of
the patched RTL, changed in the one instance that ``mutants.csv`` names, and run through the twelve
bench runs in Verilator and again in the simulator. All six passed every run, and the unchanged copy
gave the cycle and beat counts of the sign-off's bench logs.

- Five cannot change any output under the port rules. ``formal/mutants`` (``make mutant-proofs``)
  proves it with sby: mutant 94 by a miter of the two arbiters under the 16-cycle reset rule, 100
  and 107 by lemmas that keep every group index below 66 from the ingest through the QR control,
  the arbiter and the store, 108 under the store port's burst rules, and 11 by the store's use of
  SRAM read data only after its own request. Two negative tasks (a 2-cycle reset rule, a one-beat
  burst) fail as they must, and the target's bad input fails. The lemmas are joined by hand, and
  two steps (for 11 and 108) are argued, not proved; the README there says which.
- Mutant 110 (the store's hold term in ``access_free``) is reachable. Without it, a precoder whose
  write is staged when the slot-starting RE reaches the slice is written in that cycle and flips at
  this slot, where the interface specification (Precoder banks and the flip) puts it at the next.
  At the block's ports either slot is allowed, which is why release 1.1's record took it as allowed
  and the chain samples cannot show it. The run ``flip_edge`` sends a precoder load to each slice at
  every offset around the slot start and holds each write, taken at the slice's store port, to the
  slice's rule. It fails on the hand-built copy (96 errors, group 22 of slice 0 in one slot) and
  passes on the patched RTL.

Sign-off's design check allows twelve bench runs and no reach inside the design, so ``flip_edge``
cannot be a sign-off run: a first commit that added it there (06f1c39) failed the design check
(13 runs, 20 references into the slices), and was followed at once by 43386ce. The bench now only
declares the store-port signals, ``checks/slice_store_ports.sv`` binds them to the four slices'
pins, and ``make checks-eco`` runs ``flip_edge`` as an interface run. On the working build at
43386ce it passed (3 s), it failed without the bound file (8 errors), and ``make -C checks cases``
gains a case that runs it on a store without the hold term (384 errors, four slices). The sign-off
mutant check still counts 110 as a survivor, because its runs cannot watch the store port.

The bench patch at 43386ce differs from the release's only in the declared signals and the
``flip_edge`` run, which the sign-off runs do not select. On the working build at that commit,
``signoff run ... -j 4 --only lock,design,bench,coverage,mutants`` passed at both levels with the
release's figures: the slice 15 of 15 bench items, lines 99.3% and branches 98.3%, mutants 29 of
30 and 18 of 20 control; the top 15 of 15, 99.1% and 97.6%, 29 of 30 and 17 of 20 control.
The slice's gate-level runs (``--only gatesim``) on the same build passed as well, 24 of 24 items.

What failed or went unchecked
-----------------------------

- ``make signoff`` ended with exit status 2, on the hand-off read-back's own fault above; no
  single command has yet ended with status 0 on release 1.2. Its two release runs and the own checks
  passed in it, and the read-back passed once fixed, in the same clone.
- The release runs are of commit 8f01456. The bench change and the mutant proofs came after it
  (43386ce) and were not part of this ``make signoff``; the runs that cover them are listed above.
- The flat timing margin and the top's min_period check stay at +2.8 ps on the flow's extraction of
  the slice (record Release 1.2 candidate), below the +10 ps aimed for in sign-off's extraction,
  where the slice reads +16.4 ps.
- CI has not run on the commits after 66ac613. ``make test`` with an empty HOME in a fresh clone of
  43386ce passed on this machine in 1,801 s (17:35 to 18:05, beside the own checks and hand-off of
  the release run), with release 1.1's digests matched, the top's frozen check passing on its new
  start and the proof of the ECO'd slice netlist (exit 0).
- ``make -C checks interface cases`` with the ECO's variables in the release clone, after the
  later commits were pulled into it (18:06 to 18:10), passed the five interface runs, ``flip_edge``
  among them, and each of the eleven cases failed its check for the stated reason, the new one with
  ``BENCH FAIL 384 errors``.
