Gopalganj-HBF integration notes
===============================

Gopalganj-HBF is delivered as one hard block for the radio-unit chip. It contains the top
(``hbf_top``) and four copies of the hardened slice (``hbf_slice``), runs on one clock and one pair of
supplies, and has no pads, PLL or power switches of its own. Behaviour at the ports is given in the
interface specification (Gopalganj-HBF interface), and the derivation of the outline, grid and clock
in the plan (Gopalganj-HBF plan). Every measured figure below names the run that made it, from the
run table.

Outline and pins
----------------

The outline is 474.336 x 296.460 um (140,622 um2), fixed at RTL freeze. The four slices of
174.312 x 134.190 um stand in two rows with a 12 um channel between the rows and an 8 um ring
around them. The spine between the west and east pairs holds the top's logic and the two codebook
SRAMs. Coordinates below are from the block's lower-left corner.

=====  ===================================================  =====  =====  ===========================================
edge   ports                                                pins   layer  place along the edge
=====  ===================================================  =====  =====  ===========================================
west   ``sym_valid``, ``sym_ready``, ``sym_first``,         336    M4     slices 0 and 1 beside their own pins,
       ``sym_slot``, ``sym_data`` of slices 0 to 3                        slices 2 and 3 from the die corners of
                                                                          their rows
east   ``chain_valid``, ``chain_first``, ``chain_sel``,     524    M4     slices 2 and 3 beside their own pins,
       ``chain_data`` of slices 0 to 3                                    slices 0 and 1 from the die corners
north  ``chs_*``, ``tmg_slot``, ``tmg_symbol``, ``cw_*``    329    M5     over the spine, x = 184.3 to 290.0 um
south  ``clk_core``                                         1      M5     x = 4.0 um
south  ``scan_in[63:0]``, ``scan_out[63:0]``                128    M5     below the slices' scan pins and the top's
                                                                          scan segments
south  ``rst_n``, ``scan_en``, ``scan_in[71:64]``,          18     M5     at the middle of the spine, x = 236.3 to
       ``scan_out[71:64]``                                                238.0 um
=====  ===================================================  =====  =====  ===========================================

Signal pins stand at least 0.096 um apart on the layer's tracks. The supply pins are the M9 straps
of VDD and VSS, 1.6 um wide over the whole height of the block, two of each net at every bump
column (see Supplies, bumps and drop).

==========  =================================================================
layer       use
==========  =================================================================
M1 to M6    signals and power inside the slices, signals in the top
M7          top signals, vertical, also over the slices, and the top's straps
M8, M9      power only, wide straps over the whole block
==========  =================================================================

Chip routing must stay off the whole outline on M1 to M9. The block connects to the chip only at
its edge pins and its bumps.

Clock
-----

``clk_core`` enters on M5 at the south-west corner, where the chip PLL is expected. The block builds
its own tree from that pin to every register of the top and of the four slices, and the chip sees
only the pin.

=========  ===============================  ==================
port       ``func``                         ``shift``
=========  ===============================  ==================
clk_core   0.8138 ns (1,228.8 MHz)          10 ns (100 MHz)
=========  ===============================  ==================

The clock uncertainty is 24 ps for setup and 8 ps for hold in both modes, with 5% on-chip variation.
On the layout of release 1.1 (commit b596852) the project's clock-tree check measured the block from
the pin.

=======================================================  ==========  ==========
figure                                                   SS          FF
=======================================================  ==========  ==========
insertion, pin to any register (limit 650 ps)            571.2 ps    344.5 ps
mean arrival at the block's registers                    546.3 ps    329.7 ps
skew in a slice (limit 60 ps)                            22.0 ps     18.3 ps
skew across the block (limit 120 ps)                     38.4 ps     24.6 ps
port registers about the block's mean (limit 30 ps)      12.0 ps     13.1 ps
=======================================================  ==========  ==========

The chip's tree must balance the registers that face the block against the mean arrival of
``clk_core`` at the block's registers, because the port budgets count from that arrival. The Liberty
views of the block carry it in their arcs, so chip timing with them accounts for the insertion.

Port timing
-----------

The budgets are the specification's and are checked at sign-off. Every port is driven in the SDC by
a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The last column is what remains inside the block at
the functional period after the setup uncertainty.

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
no help from the block. ``scan_out`` is timed in the shift mode only (see Scan).

Reset
-----

``rst_n`` is synchronous and active low. It is sampled on ``clk_core`` like any other input, with no
synchronizer behind it, so the chip must drive it from a register on ``clk_core``. It must be held
low for at least 16 cycles with the clock running and ``scan_en`` low, because the reset reaches the
registers through their functional inputs. The 16 cycles cover the reset pipeline from the pin to
the slices and the apply pipeline. The outputs take their reset values four cycles after ``rst_n``
is first sampled low.

==============================  ========================  =======================================================
port                            during reset              after ``rst_n`` rises
==============================  ========================  =======================================================
``sym_ready``                   0                         0 until the slice's enable bit is written to 1, then
                                                          REs are taken and discarded up to the first
                                                          ``sym_first``
``chain_*``                     0, with ``chain_data`` 0  beats only for processed REs
``chs_tready``                  0                         high within 32 cycles, and beats up to and including
                                                          the first ``chs_tlast`` are discarded
``cw_valid``, ``cw_addr``,      0                         codeword beats from the first ``tmg_symbol``, from
``cw_data``                                               schedule position 0, with unknown data until the
                                                          codebooks and schedules are written
``scan_out``                    no defined value          no defined value in the functional mode
==============================  ========================  =======================================================

After reset every group of every slice is invalid and gives zero samples until a precoder for it has
flipped, and the registers hold enable, shift and exercise at 0. The section Reset of the interface
specification gives the rest.

Scan
----

The block has 72 scan chains of SDFH flops, shifted by ``clk_core`` at 100 MHz with ``scan_en`` at 1.
Chain ``16k + j`` (``k`` of 0 to 3, ``j`` of 0 to 15) runs from ``scan_in[16k + j]`` through a
segment of top flops near slice ``k``, then through chain ``j`` of that slice, to
``scan_out[16k + j]``. Chains 64 to 71 hold top flops only. The lengths follow from the stitching
rule and the flop counts of top sign-off 2 (7,559 top flops and 6,241 in each slice).

==================  ======================================  ==============================
chains              contents                                flops
==================  ======================================  ==============================
0 to 63             a top segment of 61 and a slice chain   451, and 452 in one chain of
                    of 390 or 391                           each slice
64 to 71            top flops                               456 or 457
==================  ======================================  ==============================

The 72 chains hold the block's 32,523 flops, and the project's scan-shift simulation flushed every
chain on the layout of top sign-off 2. At 100 MHz the longest chain shifts in 4.6 us. The scan flops
have only an inverting output, so a bit can leave a chain inverted. The polarity of each chain
follows from the netlist.

``scan_en`` has its own buffer tree and is timed in the shift mode with half of the period, like
every scan port. Every clock gate passes the clock while ``scan_en`` is high, so every register
shifts. Capture is timed in the functional mode, which holds ``scan_en`` at 0, so it must stay low
whenever the block runs at 1,228.8 MHz. ``scan_out`` follows the last register of its chain and has
no defined value in the functional mode, so the chip must not sample it there.

Supplies, bumps and drop
------------------------

The block has one supply net (VDD) and one ground (VSS), at 0.63 V at the slow corner. The bump map
that the grid assumes is derived from the die outline by the project's bump script, and the same
script writes the sign-off's power sources.

- Bumps stand on a 50 um grid centred on the block, 10 columns from x = 12.168 um and 6 rows from
  y = 23.230 um, VDD and VSS alternating as a checkerboard, with VDD at the lower-left bump.
- That makes 30 bumps of each net, each with a 20 um landing.
- Under each bump column run three VDD straps on M9 west of its centre and three VSS straps east of
  it, 1.8 um wide, at 2.0, 5.9 and 9.8 um from the centre. Each bump feeds the three straps of its
  own net at three points each, 6 um apart, which gives 270 feed points a net.
- The chip must place the block so that this grid falls on its own bump grid.

The static drop limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus power
itself, taking the bumps as ideal sources. It is split between the levels, whose drops add.

==============================  ===============  ========================================================
level                           limit            measured (virus run)
==============================  ===============  ========================================================
top, bumps to the slices' pins  2.0% (12.6 mV)   1.433% (9.03 mV) VDD and 1.191% (7.50 mV) VSS in top
                                                 sign-off 3, 1.430% and 1.189% in the project's ir-slices
                                                 check on the same layout and power
slice, M6 pins to the cells     0.4% (2.5 mV)    0.162% (1.02 mV) in slice sign-off 4
==============================  ===============  ========================================================

The slice draws its current all along its M6 supply pins, which its own M5 straps tap every 2.7 um.
A drop analysis of the block must therefore draw each pin's current where the top's M7 straps land
on it, not at one node of the whole pin. The slice's abstract describes its M6 supply pins as
abutting shapes no longer than the top's M7 strap pitch of 10.8 um, over exactly the same metal, so
that an analysis that draws each pin shape's current at one node reads the slices faithfully. The
ir-slices check cuts the pins in the same way. The handed-off ``hbf_slice.lef`` holds 800 such
supply pin shapes. A slice abstract with each M6 stripe as one shape, as a build without the cut
writes it, read 5.21% of VDD drop at the top on the same layout (see the record Release 1.0), so an
integrator who writes the abstract again must cut it the same way. Drop in the package and on the
chip side of the bumps is not included.

Power
-----

The SRAM models carry no power, so sign-off takes each SRAM at the specification's figure, 2.5 mW
for each 256x128 store SRAM and 4.0 mW for each 256x256 codebook, whatever its activity. The 26
SRAMs account for 68 mW of the block (24 x 2.5 and 2 x 4.0), and the six of a slice for 15 mW.

==================  =============================================================  ======================
workload            figure                                                         run
==================  =============================================================  ======================
virus, block        238.3 mW at SS in the project's power check (170.3 mW of       power-ratio check on
                    cells and 68.0 mW of SRAMs)                                    the final layouts
virus, one slice    59.8 mW                                                        slice sign-off 4
sustained           172.7 mW (104.7 mW of cells), so the virus draws 1.38 times    power-ratio check on
                    its power with every SRAM at its stated power in both runs,    the final layouts
                    and 2.26 times with SRAM power by access
==================  =============================================================  ======================

The virus is the specification's 20,000-cycle run (``+test=virus``) on the final netlist, and the
sustained run the full-rate workload of ``+test=sustained`` over three slots. Both power figures rest
on runs without cell delays, so glitch power is left out.

Hand-off
--------

``make handoff`` gathers the views of both levels into ``build/handoff``, together with the power
runs' activity, the IR maps and the timing, from the routed levels, their whole sign-off runs and
the project's own checks. ``make handoff-check`` reads every view back, and ``make signoff`` does
all of it from a clean checkout. The files below stand in ``hbf_slice/`` and ``hbf_top/`` for each
level (``LEVEL``), the rest in folders of their own.

==================================  ===========================================================
file                                contents
==================================  ===========================================================
``LEVEL.gds``                       layout, the top's with the four slices' layout merged in
                                    and the SRAMs as empty cells
``LEVEL.lef``                       abstract with pins and routing obstructions
``LEVEL_slow.lib``, ``_typical``,   SS (0.63 V, 100 C), TT and FF, each written in a session of
``_fast``                           its own from the constraints without input drivers
``LEVEL.v``                         routed netlist with the scan chains stitched, the top's with
                                    the slices as four instances of ``hbf_slice``
``LEVEL_slow.spef``, ``_fast``      parasitics of the final DEF, extracted as sign-off extracts
                                    them
``LEVEL_MODE_CORNER.sdc``           constraints of one mode (``func``, ``shift``) at the slow or
                                    the fast corner
``activity/virus.saif.gz``,         switching activity of the block on the routed netlists,
``sustained.saif.gz``               with its cycle window and commit in ``virus.txt`` and
                                    ``sustained.txt``
``ir/LEVEL_NET.voltage.csv.gz``,    static drop at every supply pin of VDD and VSS from the
``.png``, ``summary.txt``           sign-off runs, as a table and a map
``timing/summary.txt``, ``*.rpt``,  worst slack of both levels in both modes at SS and FF from
``flat_*.paths``                    sign-off with its worst paths, and the flat block's timing
``manifest.tsv``                    every file with its size, SHA-256 and the command that
                                    made it
==================================  ===========================================================

The SPEF is extracted from the final DEF with the kit's rules and its resistance per via cut, and
equals the parasitics of sign-off byte for byte apart from the date. ASAP7 has one set of rules,
so the slow and the fast file hold the same extraction. The flow's own SPEF comes from the router's
extraction, which reads about 8% more capacitance, and is not handed off.

The port budgets count from the mean arrival of ``clk_core`` at the registers (see Port timing),
which only a timer with the sign-off's arrival procedures can find. The handed-off SDC therefore
gives each port delay as a plain number from the clock edge at ``clk_core``. The number holds the
arrival at the register nearest the mean, which the file's header names with its early and late
arrival at that corner. Max delays hold the late arrival and min delays the early one, inputs add
it and outputs subtract it. That is how the sign-off timer applies a reference register, so any STA
tool gives sign-off's slack with these files and propagated clocks. The numbers belong to this
layout, and the SDC must be written again for any other.

The read-back times each level in both modes at SS and FF in sta, from the handed-off netlist,
SPEF, SDC and Liberty (the slice's views stand for the slices at the top). Its worst setup and
hold slack must come within 2 ps of the level's sign-off run, which must have read the same final
DEF and, where it read one, the same GDS.
KLayout reads the GDS and the LEF, whose top cell, outline and pins must agree. The LEF's pins must
also agree in name and direction with the netlist's ports and every Liberty view, and the top's GDS
must hold the slice's own layout. The manifest is checked against every file.

The SRAMs are the kit's fakeram macros (``fakeram_256x128`` in the slices, ``fakeram7_256x256`` in
the top). Their Liberty views are typical only (0.7 V, 25 C) and carry no power. Every SRAM path in
the SS and FF views is therefore timed from the typical view with a derate, and the SRAM power in the
IR maps is the specification's estimate of 2.5 mW and 4.0 mW a macro. Both are estimates.

Release
-------

Release 2.0 is the release to integrate. The working build after it (record Route repair) repairs
timing once more on each level's routed extraction and gives the ingest clock gate its SLVT
flavour. Its RTL, pins, outline, SRAM placement and grid are release 2.0's, and every view of both
levels is new. Its figures in the README come from whole sign-off runs on the working build, whose
hand-off package was built and read back, but no clean-clone ``make signoff`` has run on it yet, so
it is not a release.

Release 2.0 (commit 6e28c35) repairs two faults of release 1.2's RTL and builds both levels again
with the flow (plan, Changes after release 1.2; records Release 2.0 candidate and Release 2.0).
``make signoff`` in a clean clone of it signed off both levels with ``--release``, passed every own
check and built and read back the hand-off package. For the integrator:

- The outline of both levels and the scripts that place the pins, SRAMs, slices, bumps and grid are
  those of release 1.2. Every view of both levels is new: GDS, LEF abstract, Liberty, netlist and
  SPEF.
- The chain samples keep release 1.2's rounding (half to even), cycles and latency.
- The QR engine serves slices in turn (slice 0 to 3, from the one after the last served) whatever
  the state of their store ports, so a slice with a record waiting gets one job in every four,
  however busy the ingest keeps its store port. The precoders and their arithmetic are unchanged.
- A ``COLUMNS = 2`` build has 33 groups (1,584 REs) a symbol, and takes records and precoder loads for
  groups 0 to 32 only. The ``COLUMNS = 4`` design is unchanged in this respect.

Release 1.2 changes the chain samples from round half up to round half to even (interface
specification, Layer symbols and chain samples), made as an ECO on release 1.1's routed slice (record
Rounding ECO). For the integrator:

- The pins, their order and the outline of both levels are the same, and so are the top's netlist,
  placement and routing. The top's GDS is merged again with the new slice layout.
- The slice's GDS, LEF abstract, Liberty views, netlist and SPEF are new. The LEF's pins and
  obstructions cover the same shapes, and the Liberty views change in the arcs into ``chain_data``.
- At the east port, a sample whose value before rounding is exactly half way between two integers
  now takes the even one. Every other sample, the cycles and the latency (8 at ``COLUMNS = 4``) are
  unchanged. A receiver that models the chain samples bit-exactly needs the new rule.
- The QR engine and the precoders are unchanged.

Release 1.2 is commit 8f01456. ``make signoff`` in a clean clone of it signed off both levels with
``--release``, passed every own check on the new views and built the hand-off package from them
(record Release 1.2). The new slice meets the clock by less at the top than release 1.1's did: the
top's min_period check on the slice's views and the flat timing both read +2.8 ps (+12.5 ps flat in
release 1.1), where the slice's own sign-off reads +16.4 ps.

Release 1.1 (commit b596852) differs from release 1.0 only in the
top's ECO, which gives the ingest clock gate its LVT flavour of the same layout (record Top ECO):
the top's setup slack rose from +9.8 to +25.3 ps and its hold from +5.5 to +6.4 ps, and its drop,
power, pins and outline are unchanged.
``make signoff`` from a clean clone of that commit signed both levels off with ``--release``, passed
every own check, built the package and read it back, with the slack of both levels in both modes at
SS and FF equal to sign-off's to 0.01 ps (record Release 1.1).

Release 1.0 (commit 4ec5663) was built, signed off with ``--release`` at both levels and handed off
by ``make signoff`` from a clean clone (record Release 1.0). In the same command the package was
read back: every layout, timing and manifest line passed, the slack of both levels in both modes at
SS and FF equalled sign-off's to 0.01 ps, and each damaged copy failed.

Open items
----------

- SRAM timing and power are estimates, as above.
