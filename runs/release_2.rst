Release 2.0: the repaired RTL signed off from a clean clone
===========================================================

``make signoff`` in a fresh clone of commit 6e28c35, beside the project's lock, with an empty build
folder, on the machine's 15 cores. The commit holds the RTL, constraints, flow and sign-off
configurations of the release 2.0 candidate (record Release 2.0 candidate), its figures in
``runs/signoff.csv``, and the ``make signoff`` recipe that runs the own checks beside the top's
sign-off run.

Started 03:06 UTC. The slice was at GDS by 03:10 and the top by 03:23, while a CI trial (to 04:05)
and the working build's hand-off (to 03:42) shared the machine. The slice's release run ended at
04:03 and the top's at 05:22. The own checks that need no sign-off figures ran beside the top's run
and had ended before it, and the bump and drop checks ran after it. The hand-off and its read-back
followed, then the mutant proofs, and the command ended at 05:56 with exit status 0 after 2 h 50 min.

Both final DEFs equal the working build's (SHA-256 ad63cdb7... for the slice, 3f7a0a57... for the
top), and every figure of both release runs equals the one recorded from the working build.

Release runs
------------

::

    SIGNOFF PASS hbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  ir           2 of 2 items passed, 2760 s
    PASS  mutants      2 of 2 items passed, 3662 s
    PASS  drc          3 of 3 items passed, 4734 s
    PASS  record       17 of 17 items passed, 0 s

=====================================  ======================  ======================
figure                                 hbf_slice               hbf_top
=====================================  ======================  ======================
setup slack (SS)                       +18.7 ps                +7.1 ps
hold slack (FF)                        +0.6 ps                 +3.8 ps
drop VDD / VSS (virus)                 0.227% / 0.198%         1.472% / 1.188%
virus power                            59.74 mW                282.31 mW
coverage, lines / branches             99.3% / 98.3%           99.1% / 97.6%
mutants, all / control                 29 of 30, 18 of 20      29 of 30, 18 of 20
=====================================  ======================  ======================

Own checks, hand-off and proofs
-------------------------------

Every own check passed with the working build's figures: flat timing +12.9 ps setup and +0.5 ps
hold, clock tree (insertion 578.9 ps at SS), utilization 62.9% at the slice's floorplan, SLVT
15.5%, power ratio 1.38, bumps, ir-slices 1.469% / 1.186%, four-state, scan shift, the interface
runs and the 15 runs of the ``COLUMNS = 2`` build.

``make handoff`` built the package from the release's views (58 files in its manifest, each with
its size, SHA-256 and command), and ``make handoff-check`` read it back in clean sessions: all 34
lines passed, the slack of both levels in both modes at SS and FF equal to sign-off's to 0.01 ps,
and each of the four damaged copies failed.

``make mutant-proofs``: 13 of 13 tasks as expected, and the check failed on its bad input.

Not run
-------

- ``make -C checks cases`` is not part of ``make signoff``. It ran on the working build (13 of 13
  cases, record Release 2.0 candidate).
- The margins under the aims (hold at the scan inputs, setup at the top's ingest) are as in the
  candidate's record.

After the release
-----------------

The interface specification (section QR engine) now says when the next job's slice is chosen: once
the previous read has started, holding from the cycle in which that slice's search finds a group
until its read. This describes the release's engine as built and changes no file of the design, so
no run was made for it.
