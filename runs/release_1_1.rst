Release 1.1: the top with its ECO, from a clean clone
=====================================================

``make signoff`` in a fresh clone of commit b596852 with an empty build folder, the same command as
for release 1.0: both levels built from the RTL to GDS and their views, ``signoff run
signoff/hbf_slice.toml -j 10 --release``, then ``signoff run signoff/hbf_top.toml -j 10 --release``,
the project's own checks (``make -C checks all``) and the hand-off with its read-back (``make
handoff handoff-check``). The only change to the layout against release 1.0 is the top's ECO stage
(record Top ECO): the ingest clock gate in its LVT flavour. The clean build's final DEF of the top
equals that of the working build, and differs from release 1.0's in that one instance's master.

Started 17:08 UTC; the top's GDS was written at 17:19, the slice's run ended at 17:45 and the
top's at 18:49. The own checks then ran to 20:17 (power-ratio 4,763 s of it), the hand-off
package was built by 20:37 (58 files in its manifest) and read back by 20:48. The command ended at
20:48 with exit status 0 after 3 h 40 min of wall time (61,887 s of user time, 483% of a core on
average, 19.8 GB at most).

The read-back passed all 38 lines: layout, pins and Liberty of both levels, the top's GDS holding the
slice's layout, the manifest, and the timing of both levels in both modes at SS and FF, each equal
to the sign-off run's slack to 0.01 ps (the top: setup +25.31 ps and hold +18.24 ps at SS, setup
+154.76 ps and hold +6.38 ps at FF in func). The four damaged copies each failed as they should. Afterwards ``make -C checks cases``
ran on the same build folder (20:52 to 20:59): each of the ten cases failed its check for the stated
reason.

Release runs
------------

::

    SIGNOFF PASS hbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 260 s
    PASS  slack        36 of 36 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 1016 s
    PASS  power        3 of 3 items passed, 1140 s
    PASS  lvs          7 of 7 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 1553 s
    PASS  clocks       10 of 10 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 2742 s
    PASS  drc          3 of 3 items passed, 3800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=281.72 period_ns=0.8138 setup_slack_ns=0.02531 hold_slack_ns=0.006378
    SIGNOFF PASS hbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's figures equal release 1.0's to the last digit (its layout is the same).

===============================  ==========================  ==========================
figure                           hbf_slice                   hbf_top
===============================  ==========================  ==========================
setup slack, func, SS            +21.6 ps                    +25.3 ps (release 1.0: +9.8)
hold slack, FF                   +8.0 ps                     +6.4 ps (release 1.0: +5.5)
static drop, VDD / VSS           0.162% / 0.147%             1.433% / 1.191%
virus power                      59.80 mW                    281.72 mW
die area                         23,391 um2                  140,622 um2
cell area                        6,158 um2                   7,008 um2
synthesized cells                36,585                      33,792
===============================  ==========================  ==========================

Worst paths of the top (sign-off's reports):

- setup, func, SS: ``chs_tvalid`` into the enable of the ingest clock gate, +25.3 ps, followed by
  ``scan_in[63]`` into ``chain_data[409]`` (+26.6 ps) and ``scan_in[70]`` into
  ``u_ingest.reg_data[9]`` (+29.2 ps);
- hold, FF, both modes: ``scan_in[18]`` into ``u_qr.u_engine.element_im[3][14]``, +6.4 ps;
- hold, SS: ``scan_in[67]`` into ``u_reset.beam_rst_n``, +18.2 ps;
- setup, shift, SS: ``scan_en`` into ``u_slice_1``, +4,076.3 ps.

The drop's worst points are those of release 1.0: VDD 9.03 mV at ``output1030`` (473.877, 12.42),
VSS 7.5 mV at ``rebuffer5045`` (5.697, 27.27).

Own checks
----------

Every own check passed in the same command (``make -C checks all``), with these figures:

- flat-timing: setup +12.5 ps at SS (inside slice 3's column), +156.2 ps at FF; hold +14.9 ps at SS
  and +2.3 ps at FF (``scan_in[52]`` into ``u_beam.codeword[507]``; release 1.0: +1.5 ps into the
  ingest payload), in both modes;
- clock-tree: insertion 571.2 / 344.5 ps, block skew 38.4 / 24.6 ps, slice skew 22.0 / 18.3 ps, the
  1,745 port registers within 12.0 / 13.1 ps of the block's mean of 546.3 / 329.7 ps at SS / FF
  (release 1.0: 17.4 / 13.0 ps, the farthest then ``u_ingest.state[0]``);
- utilization 62.7% at the slice's floorplan; SLVT 14.9% of the block's cells; bumps;
- power-ratio 1.38 (virus 238.3 mW, sustained 172.7 mW, every SRAM at its stated power; 2.26 with
  SRAM power by access), as in release 1.0;
- ir-slices 1.430% VDD and 1.189% VSS; four-state; scan shift through 72 and 16 chains (32,523 and
  6,241 flops); the interface runs ``overtake``, ``prefetch`` and ``disable_slot``.
