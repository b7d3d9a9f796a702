Gopalganj-HBF integration notes
===============================

Gopalganj-HBF is delivered as one hard block for the radio-unit chip. It contains the top
(``hbf_top``) and four copies of the hardened slice (``hbf_slice``), runs on one clock and one pair of
supplies, and has no pads, PLL or power switches of its own. The outline is 474.336 x 296.460 um,
fixed at RTL freeze. Behaviour at the ports is given in the interface
specification (Gopalganj-HBF interface), and the block's plan in Gopalganj-HBF plan.

Hand-off
--------

``make handoff`` builds every view from a clean checkout into ``build/handoff/hbf_top`` and
``build/handoff/hbf_slice``, and ``make signoff`` also runs the whole sign-off of both levels.

======================  ===================================================================
view                    contents
======================  ===================================================================
GDS                     the top layout with the four slices and the SRAMs merged in
slice abstracts         LEF and Liberty (SS, TT, FF) of ``hbf_slice``
LEF                     abstract of ``hbf_top``, with pins and routing obstructions
Liberty                 ``hbf_top`` at SS (0.63 V, 100 C), TT and FF
netlist                 routed Verilog of both levels, scan chains stitched
SPEF                    extracted parasitics of both levels (ASAP7 has one RC set)
SDC                     one file for both modes, chosen by ``SIGNOFF_MODE`` (``func`` or
                        ``shift``), with the clock file that it sources
======================  ===================================================================

The power-virus activity and the IR maps are written by the sign-off run of the top (its ``power``
and ``ir`` folders) and are not gathered by ``make handoff``.

The SRAMs are the kit's fakeram macros (``fakeram_256x128`` in the slices, ``fakeram7_256x256`` in
the top). Their Liberty views are typical only (0.7 V, 25 C) and carry no power. Every SRAM path in
the SS and FF views is therefore timed from the typical view with a derate, and the SRAM power in the
IR maps is the specification's estimate of 2.5 mW and 4.0 mW a macro. Both are estimates.

Clock and reset
---------------

=========  ==================  ===============================  ==================
port       pin                 ``func``                         ``shift``
=========  ==================  ===============================  ==================
clk_core   southwest corner    0.8138 ns (1,228.8 MHz)          10 ns (100 MHz)
rst_n      south edge          synchronous, active low,         as in ``func``
                               at least 16 cycles
=========  ==================  ===============================  ==================

The clock uncertainty is 24 ps for setup and 8 ps for hold in both modes. The chip PLL is expected
beside the clock pin. Inside the block the insertion delay from the pin is at most 650 ps, and the skew
is at most 120 ps across the block. The Liberty views carry the insertion delay, so chip timing with
them accounts for it.

``rst_n`` is sampled on ``clk_core`` like any other input, with no synchronizer behind it. The chip
must drive it from a register on ``clk_core`` and keep the clock running for the 16 or more cycles
that it is held low. What each port does during and after reset is given in the section
Reset of the interface specification.

Port timing
-----------

The budgets are the specification's and are checked at sign-off. They count from the mean arrival of
``clk_core`` at the block's port registers. Every port is driven in the SDC by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The last column is what remains inside the block at the
functional period after the setup uncertainty.

==================  ===================================  =====  =========  =================  =================  ======
interface           ports                                edge   mode       input (ns)         output (ns)        inside
==================  ===================================  =====  =========  =================  =================  ======
layer symbols       ``sym_*``                            west   ``func``   0.0 to 0.366       0.0 to 0.366       424 ps
chain samples       ``chain_*``                          east   ``func``   0.0 to 0.326       0.0 to 0.326       464 ps
channel stream      ``chs_*``                            north  ``func``   0.0 to 0.448       0.0 to 0.448       342 ps
codeword writes     ``cw_*``                             north  ``func``   0.0 to 0.407       0.0 to 0.407       383 ps
every other port    ``tmg_*``, ``rst_n``, scan ports     all    ``func``   0.0 to 0.448       0.0 to 0.448       342 ps
every port                                               all    ``shift``  0 to 50% (5.0)     0 to 50% (5.0)
==================  ===================================  =====  =========  =================  =================  ======

Every minimum delay is 0 ns, so the chip must close hold across the boundary on its own side, with
no help from the block.

Supplies and bumps
------------------

The block has one supply net (VDD) and one ground (VSS), at 0.63 V for the slow corner. The virus
power is about 335 mW (estimate), or about 530 mA per rail.

- Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating as a checkerboard.
- Each bump lands on the M9 straps under it with a 20 um landing.
- The map is derived from the die outline and centred on it. On the present outline it holds 60
  bumps, 30 of each rail, each feeding its rail's M9 straps at three points. The chip must place the block so that this grid falls on its own bump grid.
- Static IR drop is at most 3% per rail at 1.25 times the virus power. The block uses all of it,
  taking the bumps as ideal sources. Drop in the package and on the chip side of the bumps is not
  included.

Routing layers
--------------

==========  =================================================================
layer       use
==========  =================================================================
M1 to M6    signals and power inside the slices, signals in the top
M7          top signals, vertical, including over the slices
M8, M9      power only, wide straps over the whole block
==========  =================================================================

Pins are on M4 and M6 on the west and east edges, and on M5 and M7 on the north and south edges.
Chip routing must stay off the whole outline on M1 to M9. The block connects to the chip only at
its edge pins and its bumps.

Scan
----

==============  ====================================================================
item            value
==============  ====================================================================
chains          72, ``scan_in[71:0]`` to ``scan_out[71:0]``
chain owners    chains ``16k`` to ``16k+15`` run through a segment of top flops and then
                the chains of slice ``k``, chains 64 to 71 hold top flops only
chain length    under about 700 flops each, exact lengths from the netlist
enable          ``scan_en``, 1 for shift and 0 in function
shift clock     ``clk_core`` at 100 MHz
shift budget    50% of the 10 ns period on every port
==============  ====================================================================

The scan flops have only an inverting output, so a bit can leave a chain inverted. The polarity of
each chain follows from the netlist. Every clock gate passes the clock while ``scan_en`` is high, so
every register shifts. Capture is timed in the functional mode, in which ``scan_en`` is held at 0 by
case analysis, so it must stay low whenever the block runs at 1,228.8 MHz. ``scan_out`` has no defined
value in the functional mode and is timed only in ``shift``, so the chip must not sample it in
function.
