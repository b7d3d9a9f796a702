Top clock: trunk, taps and their balance
=========================================

Runs of flow variants rvt and trunk1 to trunk6 of the top, all from the placement of the top built
at commit ff0c2e2 (the grid before the change of Top drop: slice pins in pieces and a stronger top
grid), each judged by the project's flat-timing and clock-tree checks and by sign-off's slack check.
The kept variant went into the flow at commit 578d42b and was built again on the new grid.

Cause
-----

Flat timing of top sign-off 2 missed hold by 13.0 ps at FF in both modes, on ``chs_tdata`` into
the ingest payload registers (415 endpoints) and 8 endpoints of ``chs_tvalid``, ``chs_tlast`` and
``scan_in``. In the stock tree the top's registers sat behind about ten levels of LVT
``BUFx12f``, while the slices' registers sit behind their own RVT tree (274.9 ps at SS, 152.5 ps at
FF in the slice's Liberty). From SS to FF the LVT buffers speed up about 1.65 to 1.75 times, RVT
buffers and the slice tree 1.8 to 1.9 times. The tree builder balanced at SS (the top 0.9 ps early
against the block's mean), which left the top 9.7 ps late at FF, and the ingest branch 15.3 ps. The
flow repairs hold against the top's own mean, while flat timing counts the port budgets from the
whole block's mean, which the slices' registers set (77% of the sinks). With the derates the
ingest capture clock came 63 ps after that reference.

Attempts
--------

Flat timing is the worst func setup at SS and the worst hold at FF, the flow's own routed slack is
setup at SS and hold at FF.

=========  ===========================================================  ==============  ==============  ==============================================
variant    change                                                       flat (ps)       flow (ps)       outcome
=========  ===========================================================  ==============  ==============  ==============================================
rvt        RVT ``BUFx12f`` for the stock tree                           -2.9 / +0.1     -11.3 / +1.4    FF offset 9.7 to 1.6 ps, which confirmed the
                                                                                                        cause; setup breaks
trunk1     trunk, one tap at the split for every free register          -10.1 / +8.7    -10.7 / +7.0    ring registers 24 ps early at SS
trunk2     ring registers on taps at the ends of the arms               +8.2 / +7.9     +3.3 / +4.5     port registers spread 33.5 ps at SS
trunk3     taps priced on the extraction-rule estimate                  -1.0 / -6.8     -6.6 / -0.5     single-buffer steps left 7 ps either way
trunk4     fitted sets of delay buffers                                 +7.0 / -3.9     -1.1 / +0.7
trunk5     threshold-voltage swaps within the chains, ingest lead       +12.1 / +4.6    +10.0 / +6.6    kept
           12 ps late at SS and 5 ps early at FF
trunk6     ingest lead of 16 ps                                         SS hold -6.9    +17.1 / +2.4    rejected
=========  ===========================================================  ==============  ==============  ==============================================

On trunk5, sign-off's slack check read setup +9.5 ps and hold +6.3 ps (36 of 36 items), and its
clocks check passed (latency 553.6 ps, skew 29.7 ps, port skew 15.1 ps, slew 25.1 ps at TT). The
top's branches stood, against the block's mean at SS and FF, at +4.4 and +0.2 ps (spine), -7.5 and
+8.8 ps (west ring), -7.5 and +7.0 ps (east ring), +8.3 and +4.2 ps (beam), +18.8 and +2.4 ps
(ingest) and +1.5 and +1.4 ps (QR).

On the final grid
-----------------

The same scripts on the top with the new grid (commit 8d4c839, variant base):

================================================  ==================  ==================
figure                                            stock tree (top     trunk, final grid
                                                  sign-off 2)
================================================  ==================  ==================
insertion, SS / FF                                548.6 / 352.2 ps    571.2 / 344.5 ps
skew across the block, SS / FF                    39.1 / 41.6 ps      38.4 / 24.6 ps
port registers from the block's mean, SS / FF     not measured        17.4 / 13.0 ps
flat func setup at SS / hold at FF                +6.2 / -13.0 ps     +12.5 / +1.5 ps
sign-off setup / hold                             +6.6 / +0.4 ps      +9.8 / +5.5 ps
================================================  ==================  ==================

Open
----

- Sign-off setup is +9.8 ps against the aim of +10 ps, set by the ingest clock gate's enable from
  ``chs_tvalid``. A larger lead on that branch breaks the SS hold of the same inputs. A shallower
  gated tree behind that gate, or cloned gates, would remove the limit.
- The ring branches are mostly wire, so no mix of buffers fits both corners. They sit about 8 ps
  early at SS and 8 ps late at FF.
- The ingest branch came out about 10 ps later at SS than the balance predicted, and repairs move
  the results by 3 to 5 ps from run to run.
- The ingest lead names the gate's instance in the top's settings.
- The trunk nets carry no non-default rule beyond the tree builder's own.
