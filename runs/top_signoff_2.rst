Top sign-off 2
==============

The second whole sign-off run of the top, at commit 90b9063 on the top rebuilt from the frozen RTL
with the slice of sign-off 3 (``make -C flow/hbf_top finish placed``, then ``signoff run
signoff/hbf_top.toml -j 10 --record``, 35 minutes). Of the eight checks that failed in sign-off 1,
seven now pass. The last is ir, which for the first time counts the slices' own power, since the
levels check now finds the slice's passing run on the same GDS.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  rtl          6 of 6 items passed, 511 s
   PASS  clocks       10 of 10 items passed, 1125 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 738 s
           fail drop/VDD: 5.7937 % (at most 2), 36.5 mV at u_slice_1 (95.172, 220.944)
           fail drop/VSS: 5.6632 % (at most 2), 35.7 mV at u_slice_0 (95.172, 75.096)
   SIGNOFF FAIL hbf_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1
     - sign-off 2
   * - setup slack, SS (ps)
     - -4.4
     - +6.6
   * - hold slack, FF (ps)
     - +6.8
     - +0.4
   * - clock slew at TT (ps)
     - 81.0 (limit 60)
     - 25.8
   * - DRC markers judged
     - 4,315 (M4.W.3)
     - 0
   * - power on the virus run (mW)
     - 
     - 269.3, of which 232.7 in the four slices
   * - static IR drop, VDD and VSS
     - 1.04%, slices not counted
     - 5.79% and 5.66%
   * - coverage, lines and branches
     - 98.9% and 97.4%
     - 99.1% and 97.6%
   * - mutants caught, all and control
     - 93.3% and 65%
     - 96.7% and 85%
   * - cells, all levels
     - 180,173
     - 180,051

What changed since sign-off 1: each codebook SRAM has its own clock buffer, setup is repaired with
30 ps in hand, the slice's SRAM supply vias have one cut row (M4.W.3), the comparisons hold the
slices' scan inputs at 0, scan_out is timed in the shift mode alone, and the QR engine's reads stay
in range from any state.

The drop is worst at one node of each slice, where the analysis draws the whole current of each of
the slice's M6 supply pins: the two M6 segments beside that node carry 1.8 and 2.4 mA, about one
pin's share of the slice's 92 mA. The slice's own grid takes current from those pins every 2.7 um,
so this reads far more than the layout can drop, and the row is pending as a tool item. The
project's ir-slices check stands in, with the pins cut at the top's M7 strap pitch:

.. code-block:: text

   FAIL ir-slices VDD: 2.102% (13.24 mV) at output1026 (473.8770, 12.9600), with 4 slices drawn over 817 pin pieces and 180 bump feeds (limit 2.0%)
   ok   ir-slices VSS: 1.933% (12.18 mV) at output1168 (473.8770, 283.7700), with 4 slices drawn over 817 pin pieces and 180 bump feeds (limit 2.0%)

There the slices sit at 1.1 to 1.4%, and the worst VDD drop is at the output buffers in the east
edge's southern corner, 50 um from the nearest VDD bump. That miss stays open. The maps are
``ir_top_vdd.png`` and ``ir_top_vss.png`` (sign-off) and ``ir_top_pins_vdd.png`` and
``ir_top_pins_vss.png`` (ir-slices). A trial with three more pairs of M9 straps between the bump
columns moved the sign-off figure only from 5.79% to 5.63%, so it was not kept.

Also measured on this layout (``make -C checks all``): clock insertion 548.6 ps (SS) and 352.2 ps
(FF) at most, skew across the block 39.1 and 41.6 ps, port registers within 19.0 and 8.0 ps of their
mean, SLVT 13.4% of the block's cells, every scan chain flushed (72 chains, 32,523 flops), no control
output unknown after reset, and a power ratio of 2.12 (1.28 with every SRAM at its stated power in
both runs, against 1.3). Flat timing misses hold by 13.0 ps at FF, which is pending. The proof of the
routed top against the RTL holds every x (the equivalence checker, exit 0).

Control mutants that survive, which the bars allow: the reset of an arbiter's offer register and two
range checks on group indexes that no legal input reaches, and the exercise address of an SRAM
wrapper, whose reads nothing uses. Hand-built copies of each pass every run.
