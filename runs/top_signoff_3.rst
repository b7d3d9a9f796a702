Top sign-off 3
==============

``signoff run signoff/hbf_top.toml -j 10 --record`` at commit 7d11e9e (55 minutes, most of it in
drc), on the top rebuilt with
the slice's abstract in pieces, the new grid and the clock trunk (layout of commit 8d4c839), holding
the slices of slice sign-off 4.

::

    PASS  slack        36 of 36 items passed, 289 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  clocks       10 of 10 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 3292 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since top sign-off 2, and why, is in the records Top drop: slice pins in pieces and a
stronger top grid, and Top clock: trunk, taps and their balance.

===============================  ====================  ====================
figure                           top sign-off 2        top sign-off 3
===============================  ====================  ====================
setup slack, SS                  +6.6 ps               +9.8 ps
hold slack, FF                   +0.4 ps               +5.5 ps
static drop, VDD                 5.79%                 1.433% (9.03 mV)
static drop, VSS                 5.66%                 1.191% (7.50 mV)
virus power                      269.3 mW              281.7 mW (254.1 mW in the slices and codebooks)
clock latency / skew (SS)        not compared            559.4 / 28.3 ps; port skew 14.3 ps
flat hold at FF (own check)      -13.0 ps              +1.5 ps
power ratio, SRAMs at stated     1.28                  1.38
===============================  ====================  ====================

Worst paths:

- Setup, func at SS, +9.8 ps: ``chs_tvalid`` into the enable of the ingest clock gate
  (``u_ingest.u_gate.u_icg``). The gate is clocked about 170 ps ahead of its registers, and the
  balance lets that branch run 12 ps late at SS to give it room.
- Hold, func and shift at FF, +5.5 ps: ``chs_tdata[15]`` into ``u_ingest.payload[527]``.
- Coverage 99.1% of lines and 97.6% of branches; mutants 96.7%, control mutants 85%, with the same
  survivors as top sign-off 2 (94, 100, 107 and the SRAM exercise address).
- Setup in the shift mode at SS, +4,074.9 ps: ``scan_en`` into ``u_slice_1``.

The project's ir-slices check, which cuts the slice pins itself, read 1.430% and 1.189% on the same
power, within 0.003 points of sign-off. Flat timing passed in both modes at both corners (setup
+12.5 ps at SS, hold +1.5 ps at FF), the clock-tree check gave 571.2 ps of insertion at SS, 38.4 ps
of skew across the block and the port registers within 17.4 ps of the block's mean, and the power
ratio was 1.38 with every SRAM at its stated power.

Not run on this layout: the top's ``--release`` run and the hand-off package with its read-back.
