Top sign-off 3
==============

``signoff run signoff/hbf_top.toml -j 10 --record`` at commit 7d11e9e, on the top rebuilt with
the slice's abstract in pieces, the new grid and the clock trunk (layout of commit 8d4c839), holding
the slices of slice sign-off 4.

::

    (the run had passed every check but drc, which was still running)

What changed since top sign-off 2, and why, is in the records Top drop: slice pins in pieces and a
stronger top grid, and Top clock: trunk, taps and their balance.

===============================  ====================  ====================
figure                           top sign-off 2        top sign-off 3
===============================  ====================  ====================
setup slack, SS                  +6.6 ps               +9.8 ps
hold slack, FF                   +0.4 ps               +5.5 ps
static drop, VDD                 5.79%                 1.433% (9.03 mV)
static drop, VSS                 5.66%                 1.191% (7.50 mV)
virus power                      269.3 mW              see the run
clock latency / skew (TT)        see record            559.4 ps mean arrival at SS, 28.3 ps skew (final-grid slack run)
flat hold at FF (own check)      -13.0 ps              +1.5 ps
power ratio, SRAMs at stated     1.28                  1.38
===============================  ====================  ====================

Worst paths:

- Setup, func at SS, +9.8 ps: ``chs_tvalid`` into the enable of the ingest clock gate
  (``u_ingest.u_gate.u_icg``). The gate is clocked about 170 ps ahead of its registers, and the
  balance lets that branch run 12 ps late at SS to give it room.
- Hold, func and shift at FF, +5.5 ps: ``chs_tdata[15]`` into ``u_ingest.payload[527]``.
- Setup in the shift mode at SS, +4,074.9 ps: ``scan_en`` into ``u_slice_1``.

The project's ir-slices check, which cuts the slice pins itself, read 1.430% and 1.189% on the same
power, within 0.003 points of sign-off. Flat timing passed in both modes at both corners (setup
+12.5 ps at SS, hold +1.5 ps at FF), the clock-tree check gave 571.2 ps of insertion at SS, 38.4 ps
of skew across the block and the port registers within 17.4 ps of the block's mean, and the power
ratio was 1.38 with every SRAM at its stated power.

Not run on this layout: the top's ``--release`` run and the hand-off package with its read-back.
