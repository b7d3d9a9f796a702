Release 2.0 candidate: the repaired RTL laid out again
======================================================

Two faults of release 1.2's RTL are repaired, and both levels are built again by the flow from
``rtl/``, into which the rounding ECO of release 1.2 is folded. The runs below are on the working
build, one after another on the machine's 15 cores. A release run of ``make signoff`` from a clean
clone has not been made on this design yet.

The faults and their repair
---------------------------

A symbol had 66 groups (3,168 REs) at every ``COLUMNS``. On a ``COLUMNS = 2`` build fed 1,584-RE
symbols of a 200 MHz carrier, only every other ``sym_first`` was honoured: the REs of every second
symbol ran as groups 33 to 65 of the one before, with no ``chain_first``, no shadow load and no slot
start. ``GROUPS`` now follows ``COLUMNS`` (33 at 2), and the slice's group count, the ingest's index
check, the QR engine's fresh bits and search (``hbf_qr_pick`` had 65 and 66 written out) and the
store's regions follow it. At ``COLUMNS = 4`` the synthesized netlists of both levels are byte for
byte those of the RTL before the change, and the equivalence tool proved each old netlist equal to
the new RTL.

The QR engine took the first slice in turn whose store port offered its grant in the cycle of the
pick. The arbiter offers the grant one cycle in three, in turn with the ingest, so the job order
followed the phases of the four arbiters, and a slice whose port the ingest kept busy was passed
over. The turn is now a register that holds the next slice with a fresh record, from the one after
the last served, and the read waits for that slice's grant. The sustained rate stays at 347 cycles
a group.

Two new bench runs check the repair. They run in the own checks (the interface runs, and
``make -C checks columns-2`` for the two-column build), because the sign-off bench holds twelve runs
and may not reach the store ports. Before and after the repair:

===================================  ==========================================  ==============
run                                  before                                      after
===================================  ==========================================  ==============
``symbol_start``, ``COLUMNS = 2``    103 errors, "slice 0 symbol 1 RE 0:         pass
                                     chain_first 0, expected 1"
``qr_turn``, ``COLUMNS = 4``         94 errors, interleaved records served       pass
                                     0, 0, 2, 2, and a slice 2 record read
                                     behind 7 jobs of other slices
``qr_turn``, ``COLUMNS = 2``         47 errors                                   pass
===================================  ==========================================  ==============

``make -C checks cases`` holds each run to a bad input: ``qr_turn`` on the old pick
(``tests/cases/qr_pick_on_grant.patch``) and ``symbol_start`` on a two-column package with 66 groups.
On the two-column build, 15 runs pass (``symbol_start``, ``qr_turn``, ``sustained`` with an apply
latency of 10 cycles, and twelve others). ``flip``, ``backlog`` and ``disable_slot`` are left out
there, because the bench gives them fixed groups above 32.

Layout
------

The first build, of the folded rounding RTL alone, took 11.5 minutes for both levels from an empty
build folder. The repaired RTL gives the slice the same netlist, so its layout stood, and the top
was built again in 8.2 minutes. The flow's own reports after routing:

=======================  ============================  ====================
figure                   slice                         top
=======================  ============================  ====================
setup, SS, func          +12.9 ps                      +11.4 ps
hold, SS, func           not reported                  +7.1 ps
hold, FF, func           +2.1 ps (``scan_in[3]``)      +2.9 ps
hold, FF, shift          not reported                  +3.0 ps
router violations        0                             0
=======================  ============================  ====================

Sign-off
--------

Whole runs with ``--record``, slice first, so that the top's levels check found the slice's passing
run::

    SIGNOFF PASS hbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's run::

    PASS  slack        36 of 36 items passed, 313 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  constrained  19 of 19 items passed, 2204 s
    PASS  mutants      2 of 2 items passed, 3328 s
    PASS  drc          3 of 3 items passed, 4357 s
    PASS  levels       1 of 1 items passed, 0 s

=====================================  ===================  ===================  ===================
figure                                 release 1.2          repaired, slice      repaired, top
=====================================  ===================  ===================  ===================
setup slack (SS)                       +16.4 / +25.3 ps     +18.7 ps             +7.1 ps
hold slack (FF)                        +7.6 / +6.4 ps       +0.6 ps              +3.8 ps
drop VDD / VSS (virus)                 0.162% / 1.439%      0.227% / 0.198%      1.472% / 1.188%
virus power                            60.2 / 283.4 mW      59.7 mW              282.3 mW
coverage, lines / branches             see its record       99.3% / 98.3%        99.1% / 97.6%
mutants, all / control                 see its record       29 of 30, 18 of 20   29 of 30, 18 of 20
synthesized cells                      36,825 / 33,792      36,825               34,206
=====================================  ===================  ===================  ===================

The release 1.2 column gives slice and top. The slice took 27 minutes and the top 73 minutes, drc
4,357 s of it.

The worst setup path of the top is ``chs_tdata[146]`` to ``u_ingest.payload[658]``, the stream
input into the ingest's gated payload registers, whose gate the finish stage gives its LVT flavour
(record Top ECO) in this build too. The path keeps +7.1 ps, under the +10 ps aimed for.
The worst hold paths of both levels run from a scan input to the first flop of its chain:
``scan_in[3]`` to ``u_ctrl.symbol[25]`` in the slice (+0.6 ps at FF, through one buffer) and
``scan_in[56]`` into ``u_qr.fresh`` at the top (+3.8 ps). The flow repairs hold on these paths to
its margin and no further.

The mutant survivors are slice 9 (all), 108 and 110 and top 12 (all), 94 and 106. The mutations are
release 1.2's survivors under this RTL's draw (``formal/mutants`` gives the map): four are proved
silent by ``make mutant-proofs`` (13 of 13 tasks), 110 is caught by the interface run ``flip_edge``,
and 9 is argued in the record Rounding ECO.

The slice's run started before the two new runs were merged into the bench file. Its bench and
coverage checks ran on the bench without them, and its gatesim and mutant checks on the bench with
them. Neither check selects the new runs, and the merge added code without changing the twelve
runs, so their figures are the same for both files. The top's run read the bench with them.

Own checks
----------

``make -C checks all`` on the same build, in three calls beside the top's run (the drop with the
slices along their pins and the bumps once the top's power was written):

- flat timing: setup +12.9 ps at SS (``u_slice_3`` inside its apply column), hold +0.5 ps at FF
  (``scan_in[48]`` into ``u_beam.codeword``), in both modes;
- clock tree: insertion 578.9 ps at SS and 347.8 ps at FF, skew 21.8 ps in a slice and 40.9 ps
  across the block at SS, 1,745 port registers within 10.4 ps of the block's mean;
- utilization 62.9% at the slice's floorplan, SLVT 15.5% of the block;
- bumps, power ratio 1.38 (239.6 against 173.3 mW with every SRAM at its stated power), ir-slices
  1.469% VDD and 1.186% VSS;
- four-state, scan shift through 72 and 16 chains, the interface runs and ``columns-2``.

``make -C checks cases`` then showed each own check failing on its bad input: 13 cases, each
``ok``, among them ``flip_edge`` without the store's hold term (384 errors), ``qr_turn`` on the old
pick and ``symbol_start`` with 66 groups at two columns.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the same build, beside the first half of the CI trial
below, took 41 minutes. The package lists 58 files, each with its size, SHA-256 and command. The
read-back passed all 34 lines in clean sessions, among them the slack of both levels in both modes
at SS and FF equal to sign-off's (the slice's setup 18.69 ps against 18.69, the top's hold 3.83 ps
against 3.83), and each of the four damaged copies failed (clock period cut by 100 ps, a net left
out of the SPEF, no sign-off report, a pin renamed in the LEF).

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit 1a6ecaa passed in 3,845 s (64 minutes),
beside the hand-off above and, from its fifth minute, the release run of ``make signoff`` in another
clone. The flows of both levels took 12 minutes, and the sign-off bench, coverage and mutant checks
of both levels ran beside them (mutants 1,617 s at the top). After the flows, the early runs (4 to
5 minutes a level), the floorplan check, the equivalence proofs (EQUIVALENT, exit 0, 35 s at the
top) and the ``columns-2`` runs were done within minutes, while the layout checks of both levels
set the length: 1,399 s at the slice and 3,060 s at the top, most of it in the constrained and
exceptions checks. CI therefore misses the aim of 30 minutes, by about half an hour on this loaded
machine.

Not run
-------

- ``make signoff`` from a clean clone with ``--release`` on this commit.
- The ``COLUMNS = 2`` build is simulated only, not synthesized or laid out, and not run in the
  sign-off command's Verilator.
