Top ECO: the ingest clock gate in LVT
=====================================

The top's worst setup path in release 1.0 (commit 4ec5663) ran from ``chs_tvalid`` into the enable
of the ingest clock gate, +9.75 ps at SS against the aim of +10 ps left for a later metal ECO. The
next path stood at +25.1 ps, so this one gate set the top's figure alone. Commit b596852 adds an ECO
stage on the routed database that gives this gate the LVT flavour of the same cell, and nothing else
in the layout changes.

Cause
-----

From the sign-off report of release 1.0 (func, SS)::

    1.0495 ^ input external delay          (448 ps after the reference register's clock at 601.5 ps)
    1.0762 ^ chs_tvalid (in)
    1.0984 ^ input321/Y (BUFx6f_ASAP7_75t_SL)
    1.1165 ^ remap7618/Y (OR2x2_ASAP7_75t_SL)
    1.1165 ^ u_ingest.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1.2119 ^ u_ingest.u_gate.u_icg/CLK, less 24.0 ps uncertainty and 61.7 ps library setup time
    0.0098   slack (MET)

The two cells of the data path are SLVT already, and the input delay is the specification's budget.
What remains is the gate itself: the RVT gate's setup time of 61.7 ps, and the 12 ps by which its
branch of the trunk was set late at SS to pay for it (the plan's Clock section).

The trial
---------

Before the stage was written, the swap was timed on the hand-off views of release 1.0 (netlist, SPEF,
self-contained SDC and Liberty, as the read-back reads them), one corner a session, with
``replace_cell`` on the gate and nothing else:

===================================================  ==================  ==================
figure (the project's timing on the hand-off views)  RVT gate            LVT gate
===================================================  ==================  ==================
worst setup, func, SS                                +9.71 ps            +23.77 ps
the gate's enable, SS                                +9.71 ps            +23.77 ps
worst hold into the ingest registers, SS             +10.75 ps           +23.54 ps
worst hold into the ingest registers, FF             +4.17 ps            +8.88 ps
worst hold from the ingest registers, FF             +16.08 ps           +16.09 ps
worst setup from the ingest registers, SS            +76.15 ps           +88.93 ps
clock at ``u_ingest.payload[5]``, SS                 613.9 ps            601.1 ps
clock at ``u_ingest.payload[5]``, FF                 360.0 ps            355.2 ps
===================================================  ==================  ==================

The gated clock comes 12.8 ps earlier at SS and 4.7 ps earlier at FF, and the ingest registers move
towards the block's mean (the clock-tree check of release 1.0 found ``u_ingest.state[0]`` the farthest
port register, 17.4 ps late at SS). Every hold path from the ingest registers kept more than 16 ps.
The LVT gate has the same size and the same pin shapes as the RVT one, so the routing stands.

The stage
---------

``flow/scripts/top_eco.tcl`` runs in the top's finish stage (its hook ``flow/hbf_top/finish.tcl``),
on the routed and filled database, before the final database, DEF, netlist and SPEF are written. The
settings list the swaps (``HBF_ECO_SWAPS``), and the script stops the stage for an instance that is
not there, a master of another size or other pin shapes, or a list that is not in pairs. Each guard
was seen to stop it on ``6_1_fill.odb``::

    STOPPED: ECO: ICGx2_ASAP7_75t_L differs in size from ICGx1_ASAP7_75t_R
    STOPPED: ECO: no instance u_ingest.u_gate.u_nothing
    STOPPED: ECO: HBF_ECO_SWAPS needs pairs of instance and master: u_ingest.u_gate.u_icg
    ECO: u_ingest.u_gate.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L     (the list as committed)

The make include runs the finish stage again whenever the digest of the top's settings, the hook or
the script changes. The rebuilt top's final DEF differs from release 1.0's in that one line, and its
netlist in that one instance. The gate-level power runs of the own checks get a model of the LVT
gate (``sim/ICGx1_ASAP7_75t_L.sv``), since the cells built from Liberty hold no clock gate.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/hbf_top.toml --only equiv,slack,corners,electrical,clocks,gatesim,lvs,macros,routing,power,ir,sdc,constrained,exceptions -j 8``
at commit b596852, on the working build (16:32 to 17:08 UTC, 2121 s)::

    PASS  equiv        6 of 6 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 622 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  corners      11 of 11 items passed, 629 s
    PASS  macros       11 of 11 items passed, 879 s
    PASS  lvs          7 of 7 items passed, 895 s
    PASS  routing      6 of 6 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 1008 s
    PASS  power        3 of 3 items passed, 1064 s
    PASS  ir           2 of 2 items passed, 1317 s
    PASS  exceptions   3 of 3 items passed, 2118 s
    PASS  constrained  19 of 19 items passed, 2119 s
    PASS  clocks       10 of 10 items passed, 2119 s
    PASS  sdc          20 of 20 items passed, 2121 s
    figures: wire_length_um=5.1592e+05 power_mw=281.72 period_ns=0.8138 setup_slack_ns=0.02531 hold_slack_ns=0.006378
    SIGNOFF PARTIAL hbf_top (not signed off): 14 passed

The equivalence proof of the routed netlist by the project's own target (``make equiv``) also gave
EQUIVALENT, exit 0, for the top with the LVT gate.

.. list-table::
   :header-rows: 1

   * - worst path (sign-off)
     - release 1.0 (RVT gate)
     - commit b596852 (LVT gate)
   * - setup, func, SS
     - ``chs_tvalid`` to the gate's enable, +9.75 ps
     - ``chs_tvalid`` to the gate's enable, +25.31 ps
   * - next setup paths, func, SS
     - ``scan_in[63]`` to ``chain_data[409]``, +25.1 ps
     - ``scan_in[63]`` to ``chain_data[409]``, +26.6 ps; ``scan_in[70]`` to
       ``u_ingest.reg_data[9]``, +29.2 ps
   * - hold, FF, both modes
     - ``chs_tdata[15]`` to ``u_ingest.payload[527]``, +5.50 ps
     - ``scan_in[18]`` to ``u_qr.u_engine.element_im[3][14]``, +6.38 ps
   * - static drop VDD / VSS
     - 1.4329% / 1.1906%
     - 1.4329% / 1.1906%
   * - virus power
     - 281.72 mW
     - 281.72 mW

The gate's setup time fell from 61.7 to 47.7 ps. The top's setup is now set by a group of port paths
between +25 and +30 ps rather than by one gate.
