Release 1.2 candidate: the rounding ECO from a clean clone
==========================================================

``make signoff`` in a fresh clone of commit 7d59f27 with an empty build folder: release 1.1 built at
both levels from the RTL to GDS and held to its digests (``make release-1-1-check``), the rounding
ECO on the slice and the top's GDS merged again (``make top-eco``), then ``signoff run
signoff/hbf_slice_eco.toml -j 10 --release``, ``signoff run signoff/hbf_top_eco.toml -j 10
--release``, the project's own checks on the ECO'd views (``make checks-eco``) and the hand-off with
its read-back (``make handoff-eco``). The clone lay in the machine's cache folder, outside the
project's parent folder, so the lock check found no lock there and was not applicable in both runs;
it was run on its own in a clone of the same commit beside the lock (``--only lock``): PASS at both
levels.

Started 08:57 UTC. Both levels of release 1.1 were at GDS by 09:08, and their final DEFs matched
release 1.1's digests. The ECO'd slice and the top's new GDS were written by 09:12. The slice's run
ended at 09:41 and the top's at 10:50. From 09:51 on, two CI runs of ``make test`` (each in a clone
of its own) shared the machine's 15 cores with these runs, so their times are longer than alone.
The own checks ran from 10:51 to 12:31 (power-ratio 5,168 s of it). The hand-off then stopped at
12:50 on its IR summary (below). The command ended at 12:50 with exit status 2 after 3 h 53 min of
wall time (61,538 s of user time, 19.1 GB at most): the top's release run and the hand-off had
failed.

The ECO'd slice of the clean build equals the working build's (the same SHA-256 of the final DEF),
and the top's final DEF equals release 1.1's byte for byte.

Release runs
------------

::

    PASS  frozen       6 of 6 items passed, 257 s       frozen.except allows 42 changes
    PASS  slack        36 of 36 items passed, 240 s
    PASS  ir           2 of 2 items passed, 1568 s      0.16206 % VDD, 0.14698 % VSS (at most 0.4)
    PASS  mutants      2 of 2 items passed, 1743 s      29 of 30 caught; control 18 of 20
    PASS  goals        6 of 6 items passed              added 663, removed 8, resized 290,
                                                        moved 34, rerouted 2383
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hbf_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed            setup +25.31 ps, hold +6.38 ps;
                                                        min_period/func/SS +2.77 ps on u_slice_0/clk_core
    PASS  ir           2 of 2 items passed, 2027 s      1.4392 % VDD, 1.1959 % VSS (at most 2)
    PASS  drc          3 of 3 items passed, 4137 s
    PASS  levels       1 of 1 items passed              build/signoff/hbf_slice_eco/report.json says PASS
    ERROR frozen       0 of 1 items passed, 20 s
            error run: frozen.start is the final layout itself
    ERROR goals        4 of 9 items passed
            error cells_added: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL hbf_top_eco (not signed off): 28 passed; failed: frozen, goals;
      not applicable: lock, antenna, rebuilt, faults

The slice is signed off with ``--release``. The top is not: its frozen check stops because the ECO
leaves the top's layout as it was, so that its final DEF is the start's byte for byte, and the five
goals on the change's size take their figures from that check. Both are ``tool:`` rows in
``signoff/pending``; with ``--release`` nothing may be open, so they fail the run. The four goals
with figures (the three bench figures and the die area) passed, and so did every other check. The
frozen check was tried again in this session with signoff 1.6d: with the start's DEF it stops as
before, and with the start's ``.odb`` in its place the check's own reader stops on the newer
database schema (0.139 against 0.129). The comparison of the two DEFs in ``make test`` stands in.

=====================================  ======================  ======================
figure                                 hbf_slice_eco           hbf_top_eco
=====================================  ======================  ======================
setup slack, func, SS                  +16.4 ps                +25.3 ps
hold slack, FF                         +7.6 ps                 +6.4 ps
min_period of the slice, func, SS      (not timed at its own   +2.8 ps
                                       level)
static drop, VDD / VSS                 0.162% / 0.147%         1.439% / 1.196%
virus power                            60.22 mW                283.41 mW
coverage, lines / branches             99.3% / 98.3%           99.1% / 97.6%
mutants caught                         29 of 30                29 of 30
cell area                              6,232 um2               7,008 um2
synthesized cells                      36,825                  33,792
=====================================  ======================  ======================

The mutant runs' survivors, from ``mutants.csv`` of each run:

- slice, 9: ``half[2 * n + 1]`` read as ``half[2 * n]`` in the bias term of ``save_carry`` (new
  logic), shown unreachable in the record Rounding ECO; 108 and 110: the store's buffer enable
  reset term and its hold term, release 1.1's survivors of the same kind.
- top, 11: the SRAM model's exercise address, whose reads nothing uses; 94 and 100: a reset term of
  the store arbiter and the QR pick's group range check; 107: the store's ``burst_known`` term of the
  SRAM write. These are of the kinds that the release 1.1 records show unreachable or allowed (reset
  and range checks that no legal input reaches, the short burst that the port rules forbid); these
  draws were not worked through again in this session.

The top's min_period check reads the slice's timing views, written from the flow's extraction of the
slice, on which the ECO'd slice meets setup by +3.4 ps, where sign-off's extraction of the same slice
gives +16.4 ps.

Own checks on the ECO'd views
-----------------------------

``make checks-eco`` (``make -C checks all`` with the ECO's variables) passed every own check on the
ECO'd views, in one run, from the log of each::

    ok   flat-timing func slow: setup WNS 2.8 ps (TNS 0.0, ...), hold WNS 15.7 ps, flat with 4 x hbf_slice
    ok   flat-timing func fast: setup WNS 156.3 ps, hold WNS 2.9 ps (TNS 0.0, ...)
    ok   clock-tree hbf_top slow: insertion 571.2 ps at most (limit 650)
    ok   clock-tree hbf_top slow: skew 38.4 ps across the block (limit 120)
    ok   clock-tree hbf_slice slow: skew 21.0 ps in the level (limit 60)
    ok   clock-tree hbf_top slow: 1745 port registers within 12.2 ps of the block's mean (limit 30)
    ok   utilization hbf_slice routed: 65.2% of a 22729 um2 core
    ok   slvt whole block (hbf_top with 4 x hbf_slice): 32834 of 217614 cells are SLVT, 15.1% (at most 35%)
    ok   bumps: 10 x 6 bumps at 50 um, 30 VDD and 30 VSS as a checkerboard
    ok   power-ratio: virus 240.8 mW against sustained 174.3 mW, ratio 1.38 (at least 1.3)
    ok   ir-slices VDD: 1.436% (9.05 mV), VSS: 1.194% (7.52 mV) (limit 2.0%)
    FOUR-STATE PASS top (RTL and routed netlist) and slice (synthesized netlist)
    SCAN PASS 72 chains, 32523 flops
    BENCH PASS  interface overtake, prefetch, disable_slot, random +seed=2

The flat setup slack fell from +12.5 ps (release 1.1) to +2.8 ps. Its worst path is an old one of
the slice's output stage, ``g_column[1].u_column.half[0][8]`` to ``u_ctrl.chain_data[38]`` in
``u_slice_3``. It runs through three nets that the patch shares and loads: the sum of the full
adder ``g_column[1].u_column._07512_`` (two new cells, ``eco_round_254`` and
``eco_round_261_xnor``, six pins against four in release 1.1) and the outputs of ``_07602_`` and
``_07604_`` (one new cell each). Timed alone on the flow's extraction of the slice (sta on both final
netlists and SPEFs), the adder's output went from 91 to 162 ps of transition and from 98 to 143 ps
of delay, and the worst path between those two registers through ``_08701_`` went from +77.9 ps
(by another branch of the same logic) to +9.3 ps. The flat check and the top's min_period check (+2.8 ps) both read the flow's extraction of
the slice; sign-off's extraction of the slice gives +16.4 ps. The patch lets a shared net take two
new loads before it gets a buffer (eco_cones.py); this path shows the cost of that rule. The check's summary line named the endpoint of the
last of its ten reported paths (``chain_data[44]`` in ``u_slice_2``) instead of the first path's,
from a regular expression that Tcl matched greedily; ``checks/flat_timing.tcl`` was corrected after
this run (the pass and the slack figures were not affected), and the path above is read from the
report itself.

Afterwards, ``make -C checks cases`` with the ECO's variables ran on the same build folder (13:13 to
13:17, the clone then at commit 52e06a8, whose ``checks/Makefile`` and check scripts differ from
7d59f27's only in the flat-timing summary text and the hand-off read-back's fix): each of the ten cases failed its check for the stated reason, from
flat timing with half a period of setup uncertainty (-373.2 ps) to scan shift with ``scan_in`` 0
and 1 crossed in the slice (861 of 5,884 bits wrong).

Hand-off
--------

``make handoff-eco`` stopped in this command at its IR summary::

    FAIL handoff: .../build/signoff/hbf_slice_eco judged another 6_final.def than
      .../build/hbf_slice/results/asap7/hbf_slice/eco/6_final.def

The ECO's sign-off run reads two DEFs of the slice, its start's (for the frozen check) and its final
one, and the hand-off's test of the judged layout took the first DEF that it found among the run's
inputs, the start's. The same test in the read-back (``checks/handoff_views.py``) failed the
slice's four timing lines the same way. Both now count only the DEF and GDS of the final DEF's own
folder and require both (commits 96a0445 and d68e720); given the start's DEF instead, each now
stops, which was run once for each. The views, SPEF and constraints written before the stop were
kept, and the two commits were pulled into the same clone, where the hand-off's remaining steps
(``make -f tools/handoff.mk handoff`` with the ECO's variables, 12:53 to 12:57) wrote its
manifest (58 files), and ``check cases`` (13:03 to 13:12) read it back:

- all 38 lines passed: layout, pins and Liberty of both levels, the top's GDS holding the ECO'd
  slice's layout, the manifest, and the timing of both levels in both modes at SS and FF, each
  equal to the sign-off run's slack to 0.01 ps (the slice: setup +16.43 ps and hold +24.56 ps at SS,
  setup +219.76 ps and hold +7.59 ps at FF in func);
- the four damaged copies (clock period cut, a net left out of the SPEF, no sign-off report, a pin
  renamed in the LEF) each failed as they should.

The files that name a commit (the constraints and the activity notes) name 7d59f27; those written
after the stop (IR maps, timing summary, manifest) name none. The layouts are those of commit
7d59f27's build.
