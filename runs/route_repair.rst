Route repair: hold and setup on the routed wires
================================================

Release 2.0 met every limit but kept less margin than the plan aims at: hold +0.6 ps in the slice
(``scan_in[3]`` to ``u_ctrl.symbol[25]``) and +0.5 ps in the flat block (``scan_in[48]`` into the
beam controller), against +3 ps, and setup +7.1 ps at the top (``chs_tdata[146]`` to
``u_ingest.payload[658]``), against +10 ps. Both levels now repair timing once more after detailed
routing, on the routed extraction (``flow/scripts/route_repair.tcl``, the route stage's hook).

Cause
-----

The flow repairs hold to 10 ps before routing, on estimated wires. In release 2.0's slice the
global-route repair left every hold path at +10.3 ps or more, and routed, ``scan_in[3]`` kept
+3.0 ps on the flow's extraction and +0.6 ps in sign-off. The path is one input buffer to the first flop of a chain, so
its margin is the skew between that flop and the mean arrival the port budget counts from, and
the routed clock wires moved it.

The top's worst setup path carried five hold buffers (about 170 ps at SS), two of them on the
branch to ``payload[658]`` alone, whose hold at FF stood at +40.6 ps in sign-off::

    chs_tdata[146] (in) -> hold9348 -> hold9349 -> hold20786 -> input90 -> _42931_ (AO32)
      -> hold20513 -> hold20779 -> u_ingest.payload[658]/D        setup +7.1 ps (SS), hold +40.6 ps (FF)

The setup repair keeps hold buffers, so routing had made these needless without the flow taking
them out. The finish stage then gave the ingest clock gate its LVT flavour (record Top ECO), which
clocks the payload registers earlier, after the last repair had timed them. On the routed
database the flow's extraction read the top's worst setup at +17.8 ps with the RVT gate and +9.5 ps
with the LVT one, and sign-off read +7.1 ps.

Fix
---

After detailed routing, each level extracts its routed wires and, in this order:

- at the top, swaps the ECO list's masters, so that the repair times the final clock gates;
- on each path under the setup margin (16 ps at the top, none in the slice), takes out hold buffers
  with one load while the hold slack through them, less their delay at FF and 2 ps, stays at the
  hold margin, then swaps threshold flavours on what is left;
- gives each register pin under 10 ps of hold a ``BUFx2`` next to it, one at a time, while its
  setup keeps the margin;
- routes again only the nets whose cells changed.

Trials
------

Each trial ran the route stage again on a copy of the working build's routed databases, and
sign-off's slack check (``--only slack``) judged the result.

==========================================================  =================  =================
trial                                                       setup (ps)         hold (ps)
==========================================================  =================  =================
release 2.0 slice, sign-off                                 +18.7              +0.6
slice, the flow's own hold repair to 10 ps after routing    +18.7              +12.3
release 2.0 top, sign-off                                   +7.1               +3.8
top rebuilt on that slice, the flow's own repair to 10 ps   -1.4 (FAIL)        +12.1
same top, one buffer a pin, LVT gate                        +4.7               +10.1
same top, one buffer a pin, SLVT gate                       +11.6              +10.1
==========================================================  =================  =================

The flow's own hold repair after routing fixed four pins of the slice with 226 buffers and 271
resized cells, and nine pins of the top with 213 buffers and 534 resized cells. At the top it hung
a buffer on a long wire from ``rebuffer1404`` (14.5 fF, 118 ps of slew), and ``scan_in[53]`` to
``u_beam.codeword[499]`` missed setup by 1.4 ps in the functional mode. The repair times new nets
without wires once the routed extraction is read, and the buffer's input slew was unseen. One
buffer a pin, placed at the register, fixed the same pins with 4 buffers in the slice and 9 at the
top. With the rebuilt top the worst setup path became the ingest gate's enable (``chs_tvalid`` to
``u_ingest.u_gate.u_icg/ENA``), whose data path is already an SLVT input buffer and an SLVT OR2.
Its SLVT gate has a shorter setup time than the LVT one and gave +11.6 ps. A later ingest branch
(20 ps late at SS instead of 12) was also tried on the flow's extraction (+15.0 ps, 19 hold buffers)
and not taken further, since the gate's flavour alone was enough.

Result
------

The committed flow routed the slice again from its global route, and rebuilt the top from
synthesis, since the slice's views changed.

==================================  =============  =============  ==============  ==============
figure                              slice, 2.0     slice, now     top, 2.0        top, now
==================================  =============  =============  ==============  ==============
route stage, hold buffers added     none           4              none            4
route stage, hold buffers removed   none           none           none            56
setup slack, SS (sign-off)          +18.7 ps       +18.7 ps         +7.1 ps         +14.5 ps      
hold slack, FF (sign-off)           +0.6 ps        +10.4 ps         +3.8 ps         +8.0 ps       
flat timing, setup / hold           +12.9 / +0.5   +12.9 / +10.1  (same check)    (same check)
==================================  =============  =============  ==============  ==============

The rebuilt top started its route stage at -2.9 ps of setup on the flow's extraction, and the
repair took 56 hold buffers out of the paths under 16 ps. Both whole runs with ``--record`` passed, the
slice first, so that the top's levels check found the slice's passing run::

    SIGNOFF PASS hbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's run::

    PASS  slack        36 of 36 items passed, 331 s
    PASS  ir           2 of 2 items passed, 2537 s
    PASS  constrained  19 of 19 items passed, 2145 s
    PASS  mutants      2 of 2 items passed, 3608 s
    PASS  drc          3 of 3 items passed, 4941 s

The worst setup path of the top is now ``chs_tdata[111]`` to ``u_ingest.payload[367]`` (+14.5 ps at
SS) and the worst hold path ``scan_in[34]`` to ``u_qr.u_engine.magnitude_im[1]`` (+8.0 ps at FF).
The slice's worst hold is +10.4 ps at FF. The top's drop is 1.450% VDD and 1.237% VSS (1.472% and
1.188% in release 2.0), its virus power 281.1 mW, and its cell area 6,937 um2 against 7,066.

The own checks that ``make signoff`` runs beside the top's sign-off and after it all passed on
these layouts (``make -C checks`` with flat-timing, clock-tree, utilization, slvt, power-ratio,
four-state, scan-shift, interface and columns-2, then bumps and ir-slices): flat timing +12.9 ps
setup at SS and +10.1 ps hold at FF, power ratio 1.38, ir-slices 1.447% / 1.235%, SLVT 14.7%.

``make handoff handoff-check`` built the package from these views (58 files in its manifest) and
read it back in clean sessions: all 34 lines passed, the slack of both levels in both modes at SS
and FF equal to sign-off's to 0.01 ps (the top's setup 14.49 ps against 14.49, its hold 7.99 ps
against 7.99), and each of the four damaged copies failed.

Not run
-------

- No clean-clone ``make signoff`` has run on this flow, so no ``--release`` run has judged it, and
  release 2.0 stays the release.
- ``make -C checks cases`` and ``make mutant-proofs`` were not run again on these layouts.
- CI has not run on these commits before this landing.
- The top's route stage times the slices by their Liberty views, as the flow does everywhere, and
  flat timing alone sees both levels' routed wires together.
