Release 1.0: the whole sign-off from a clean clone
==================================================

``make signoff`` in a fresh clone of commit 4ec5663 with an empty build folder: both levels built
from the RTL to GDS and their views, ``signoff run signoff/hbf_slice.toml -j 10 --release``, then
``signoff run signoff/hbf_top.toml -j 10 --release``, the project's own checks
(``make -C checks all``), and the hand-off with its read-back (``make handoff handoff-check``).
Started 07:49 UTC; the flows of both levels ended at 07:59, the slice's run at 08:20 and the top's at
09:14. The own checks then ran from 09:14 to 10:34 (flat-timing 132 s, clock-tree 69 s,
utilization, slvt, bumps, power-ratio 4,333 s, ir-slices 261 s, four-state, scan-shift and interface,
each ``ok``), the hand-off package was built from 10:34 to 10:52 (58 files in its manifest) and read
back from 10:52 to 11:03. The command ended at 11:03 with exit status 0 after 3 h 14 min of wall
time (52,848 s of user time, 469% of a core on average, 19.8 GB at most). Afterwards ``make -C checks
cases`` ran on the same build folder (7 minutes): each of the ten cases failed its check for the
stated reason, as it should.

Release runs
------------

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 2455 s
    PASS  drc          3 of 3 items passed, 3218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs give the figures of slice sign-off 4 and top sign-off 3 to the last digit, so the flows
rebuilt the same layouts from committed files (the final DEF, netlists, SPEF and Liberty views of
both levels are byte for byte those of the working build; the GDS differ only in the dates of their
cell records).

===============================  ==========================  ==========================
figure                           hbf_slice                   hbf_top
===============================  ==========================  ==========================
setup slack, func, SS            +21.6 ps                    +9.8 ps
hold slack, FF                   +8.0 ps                     +5.5 ps
static drop, VDD / VSS           0.162% / 0.147%             1.433% / 1.191%
virus power                      59.80 mW                    281.72 mW
die area                         23,391 um2                  140,622 um2
cell area                        6,158 um2                   7,008 um2
synthesized cells                36,585                      33,792
===============================  ==========================  ==========================

Worst paths of the top: setup in func at SS from ``chs_tvalid`` into the enable of the ingest
clock gate (``u_ingest.u_gate.u_icg/ENA``, +9.75 ps); hold in both modes at FF from
``chs_tdata[15]`` into ``u_ingest.payload[527]`` (+5.50 ps); setup in shift at SS from ``scan_en``
into ``u_slice_1`` (+4,074.9 ps). Of the slice: setup from ``operand_symbol[71]`` to
``product[7][12]`` of column 0 (+21.6 ps), hold at FF from ``scan_in[2]`` into
``u_store.buffer[128]`` (+8.0 ps).

The first attempt, and the fault it found
------------------------------------------

The same command on commit f5c6f89 signed the slice off with ``--release`` but failed the top's
``ir`` check::

    FAIL  ir           0 of 2 items passed, 1439 s
            fail drop/VDD: 5.2137 % (at most 2), 32.8 mV at u_slice_1 (95.172, 220.944)
            fail drop/VSS: 5.3602 % (at most 2), 33.8 mV at u_slice_0 (95.172, 75.096)

Cause: the slice's routed abstract from the clean build held its M6 supply pins whole (55,524 bytes,
against 116,136 for the abstract with 800 pieces of at most 10.8 um), so sign-off drew each pin's
current at one node, the fault that the record Top drop: slice pins in pieces and a stronger top
grid describes. Commit 71fbf8e, which changed the make include for the clock balance, had dropped
the line that passes the piece length to the abstract script; the working build kept the abstract
written before that commit, so every run since read pieces, and only a clean build showed the loss.
Commit 4ec5663 passes the length again, dates the abstract by its script and the level's Makefile,
and stops the build when the pins were not cut (seen to fail with the length left out). The top's
layout was the same in both attempts; the run was stopped once ``ir`` had failed.
