Gopalganj-HBF plan
==================

Gopalganj-HBF is the downlink hybrid-beamforming precoder of the radio unit. Four identical slices
(``hbf_slice``, instances ``u_slice_0`` to ``u_slice_3``) each precode one 400 MHz carrier from 4
layers onto 8 digital chains. The top (``hbf_top``) parses the channel stream, computes zero-forcing
precoders with one QR engine for all four slices, and drives the analog beamformer with codewords.
The block runs on a single clock, ``clk_core`` at 1,228.8 MHz (813.8 ps), and is built in ASAP7 with
26 SRAMs. The behaviour at the ports is set by the interface specification (Gopalganj-HBF interface),
and the targets by the Gopalganj-HBF block implementation specification. Where this note and the
interface specification disagree, the interface specification is right.

The one sizing parameter is ``hbf_pkg::COLUMNS`` (C), built as 4. C must divide 8, so the accepted
values are 2 and 4, and ``PHASES = 8 / C`` is the number of cycles a slice holds one resource
element (RE).

Units and data flow
-------------------

We keep the top small and put everything that runs at the RE rate inside the slices.

Top (``hbf_top``, about 32,000 cells, estimate):

- ``hbf_ingest`` parses the 256-bit channel stream into channel records, precoder loads, codebook
  entries, beam schedules and register writes, and drops malformed packets. After reset it discards
  beats up to the first ``chs_tlast``.
- ``hbf_qr`` takes one fresh record at a time, in round-robin order, and computes
  ``W = conj(Q R^-H)`` by modified Gram-Schmidt, a fixed-point reciprocal square root and
  back-substitution. The arithmetic is bit-exact to the QR engine section of the interface
  specification. It keeps a fresh bit for each group of each slice (264 bits at C = 4). A precoder
  load clears the fresh bit and cancels a job on that group whose result has not started to be written.
- ``hbf_beam`` holds two 256x256 codebooks and two 14-entry schedules, and sends 8 codeword beats on
  each ``tmg_symbol`` that finds it idle.
- ``hbf_regs`` holds enable, shift and exercise. ``hbf_reset`` registers ``rst_n`` near its pin and
  passes it to the slices through a 3-cycle pipeline.
- One store-port arbiter per slice lets ingest and QR take turns on the slice's store port, one whole
  burst at a time.

Slice (``hbf_slice``, about 70,000 cells at C = 4 and 45,000 at C = 2, estimates):

- ``hbf_store`` owns six 256x128 SRAMs used side by side as one 256 x 768-bit memory. Records, bank 0
  and bank 1 take one word a group each (66 words at C = 4). It keeps a valid, an active-bank and a
  pending bit per group in flops.
  A 24-beat burst is staged and written whole in one cycle, a record into the record region and a
  precoder into the group's inactive bank.
- ``hbf_coef`` fetches the next group's precoder during the current group into the coefficient
  registers of the columns. It holds three sets of 768 bits: the current group, the next group, and an
  alternate copy of group 0 (below).
- ``hbf_apply_col`` is instantiated C times. Column ``c`` computes chain ``c + C*p`` in phase ``p`` of
  an RE, as four complex products of a 10-bit symbol and a 12-bit coefficient, summed, rounded by the
  slice's shift and saturated to 16 bits.
- ``hbf_slice_ctrl`` counts REs, groups and symbols, drives ``sym_ready``, shadows enable and shift
  until the next honoured ``sym_first``, and assembles the east beats.

The flip follows the section Precoder banks and the flip of the interface specification. There is no
frozen flip set. At the RE that starts a slot every pending group flips. The other groups are fetched
after that RE, so they read the new active bank directly. Group 0 is fetched during the last group of the
previous symbol, before the slot start is known, so we fetch it from the active bank into the
next-group set and, when group 0 is pending, from the inactive bank into the alternate copy. A group 0 precoder
written after that fetch and before the slot-starting RE arrives also updates the alternate copy.
``sym_slot`` on the first RE then selects the alternate copy. A fetch never sees a half-written
word, because the store writes a staged word in one cycle and the coefficient fetch has priority at
the SRAMs.

Data flows west to east through each slice. Symbols enter the west edge, pass the columns and leave
as chain samples on the east edge. Records and precoders reach a slice only through its store port
on the north edge, which faces the channel between the two slice rows.

Wrappers stand between the logic and every macro: ``hbf_sram_256x128``, ``hbf_sram_256x256`` and
``hbf_clock_gate``. Every column and every unit has its own clock gate, enabled during reset so that
the synchronous reset reaches every flop. With the exercise bit set every SRAM wrapper reads a
rotating address in each cycle that has no functional access, which the power virus needs.

Rates
-----

=====================================  ==========================================  ===============
figure                                 derivation                                  value
=====================================  ==========================================  ===============
cycles per slot                        125 us x 1,228.8 MHz                        153,600
cycles per symbol (average)            153,600 / 14                                10,971 (8.93 us)
REs per symbol                         264 PRBs x 12                               3,168
apply cycles per symbol, C = 4         3,168 x 2                                   6,336 (5.16 us)
apply cycles per symbol, C = 2         3,168 x 4                                   12,672
cycles per group (prefetch window)     48 REs x PHASES                             96 at C = 4
QR groups per slot                     4 slices x 66                               264
QR cycles per group                    153,600 / 264 = 581.8                       581
store port cycles per slot and slice   66 x 3 words x 24 beats                     4,752 (3.1%)
=====================================  ==========================================  ===============

At C = 4 a symbol takes 6,336 of its 10,971 cycles, so the slice idles 42% of the time at full load.
At C = 2 a 400 MHz symbol would need 12,672 cycles, more than a symbol lasts, so a C = 2 build serves
200 MHz carriers (1,584 REs, 6,336 cycles).

The QR budget is 581 cycles a group, since 264 x 581 = 153,384 leaves 216 cycles of a slot. On it sit
the four reciprocal square roots, each of which the normalization of its column waits on, and the
one-cycle complex accumulate that closes each inner product. The engine reads its next record and
writes its last precoder through the store port while it computes, so those 48 beats stay off the
recursion.

The three words per group and slot on the store port are the record written by ingest, the record
read by the QR engine and the precoder it writes back. At 3.1% duty a requester waits for at most
one burst (about 32 cycles).

Apply pipeline
--------------

An RE accepted at the top west port in cycle ``t`` moves as follows.

=========================================  ===============  ==========================
stage                                      cycles           cycle, at C = 4
=========================================  ===============  ==========================
top input register                         1                t + 1
slice input register                       1                t + 2
complex multiply                           2                t + 3, t + 4
sum of four products, round, saturate      1                t + 5
slice output register                      1                t + 6
top output register (first beat)           1                t + 7
later beats of the RE                      PHASES - 1       t + 8
total, against the limit of 10             6 + PHASES       8 at C = 4, 10 at C = 2
=========================================  ===============  ==========================

Sum, round and saturate stay in one stage at every C. At C = 2 the latency equals the limit of 10
cycles, so a C = 2 build has no spare stage on the apply path. The top input register of the west slices
sits in the ring beside the west pins, and that of the east slices in the spine. The top output
registers sit in the spine for the west slices and in the ring for the east ones.

Ports by edge
-------------

The port list is in the interface specification. Here we give where the ports stand in the built
layout. At both levels the pins on the west and east edges are on M4 and those on the north and south
edges on M5. The top's pins stand on the layer's tracks at least 0.096 um apart.

=====================  ============================================================  =====
top edge               interfaces and place                                          pins
=====================  ============================================================  =====
south, x = 4.0 um      ``clk_core``, under the west end of the south ring            1
south                  ``rst_n``, ``scan_en`` and the top's own chains 64 to 71 at   146
                       the middle of the spine, the slice chains' ports below their
                       top segments and slice pins
west                   layer symbols, those of slices 0 and 1 beside their own       336
                       pins, those of slices 2 and 3 from the die corners of their
                       rows
east                   chain samples, those of slices 2 and 3 beside their own       524
                       pins, those of slices 0 and 1 from the die corners
north                  channel stream, codeword writes and timing, spread over the   329
                       spine
=====================  ============================================================  =====

The ports of a slice in the far column start at the die corner of the slice's row, so that their
nets run in the ring of that row (see Channels and rings).

=====================  ============================================================  =====
slice edge             interfaces and place                                          pins
=====================  ============================================================  =====
west                   ``sym_*``, from 2 um above the bottom to 2 um below the SRAM  84
                       row, beside the apply bands
east                   ``chain_*``, over the same span                               131
north, middle          ``clk_core``, at the middle of the edge                       1
north                  ``rst_n``, store port, ``cfg_*`` and scan, within 40 um of    121
                       the middle
=====================  ============================================================  =====

The north edge of every slice faces the channel between the slice rows, so the 122 north pins of a
slice reach the spine through its channel.

Floorplan
---------

The outline follows the trial synthesis (see Trial synthesis) and was fixed at RTL freeze. Both
levels use the ASAP7 site of 0.054 by 0.270 um.

Slice
~~~~~

- The slice trial gave 5,203 um2 of cells, and the scan swap adds 455 um2, so with the 8,427 um2 of
  the six SRAMs the slice holds 14,085 um2.
- At 62% utilization the core needs 22,717 um2. At 1.3:1, with 1.08 um from die to core, that is a
  die of 3,228 sites by 497 rows, or 174.312 x 134.190 um, around a core of 172.152 x 132.030 um
  (22,729 um2).
- The slice trial came out at 62.7% after the floorplan, and slice sign-off 3 at 64.9% after
  routing, with 41,701 placed cells.

Every SRAM (16.72 x 84 um) has its pins on M4 along one 84 um side, so the SRAMs stand in three pairs
whose pin edges face a 12 um channel. Both SRAMs of a pair are flipped in y, so that their clock,
address and enable pins come to the south end of the channel, next to the store logic. The row keeps
4 um from the west and east edges and runs along the north edge, just under the core's top edge,
from y = 48.94 to 132.94 um. It is 6 x 16.72 + 3 x 12 = 136.32 um wide, and the two gaps between the
pairs take the 15.0 um left on each side of the middle pair.

Below the row the four apply columns stand in horizontal bands of 36 rows (9.72 um) each, from the
core's bottom at 1.08 um up to 39.96 um, column 0 on top, so that symbols enter every band at its
west end and samples leave at its east end. A strip of at least 6 um between the bands and the row's
2 um halo is left to the coefficient fetch and the slice control. Each band is a placement region
that holds the cells of its column. The regions shape the placement only and are released before the
clock tree is built (see Closure decisions). Well taps stand 20 um apart, inside the 30 um that
sign-off allows.

Top
~~~

- Two slice rows, the 12 um channel and the 8 um ring on both sides give 2 x 134.190 + 12 + 16 =
  296.380 um, rounded up to 1,098 rows, or 296.460 um.
- At 1.6:1 the width is 474.336 um (8,784 sites).
- The spine is 474.336 - 2 x 174.312 - 2 x 8 = 109.712 um wide and runs the full height.
- The die is 474.336 x 296.460 um, or 0.1406 mm2. Its rows stop one row short of the top and bottom
  edges and four sites short of the sides, so that the pins and the outermost rail keep apart.

The slices form a 2 x 2 array. The south row (slices 0 and 2) is placed R0 and the north row (slices
1 and 3) MX, so every slice's north edge faces the channel and its apply bands face the die edge.
The two codebook SRAMs (33.25 x 84 um) stand against the sides of the spine just north of the
level of the channels, with their pin edges turned to each other, so the beam controller fills the 35.2 um
between them. The rest of the spine holds the QR engine, the ingest, the arbiters and the reset
pipeline, where placement puts them. The top's 6,893 um2 of cells (top sign-off 2) and the
codebooks' 5,586 um2 fill 38% of the spine, so the outline is still set by the slices and the aspect
ratio, not by the top's own cells.

The regions below are those of the placed floorplan, where the macros sit on the routing grid,
within 30 nm of the sums above.

==================  ======================  ======================
region              x (um)                  y (um)
==================  ======================  ======================
die                 0 to 474.336            0 to 296.460
slice 0, R0         8.016 to 182.328        8.016 to 142.206
slice 1, MX         8.016 to 182.328        154.218 to 288.408
west channel        8.016 to 182.328        142.206 to 154.218
spine               182.328 to 292.032      0 to 296.460
codebook 0, MY      186.312 to 219.562      158.208 to 242.208
codebook 1, R0      254.774 to 288.024      158.208 to 242.208
slice 2, R0         292.032 to 466.344      8.016 to 142.206
slice 3, MX         292.032 to 466.344      154.218 to 288.408
east channel        292.032 to 466.344      142.206 to 154.218
==================  ======================  ======================

Every slice and codebook keeps a 2 um halo. The channels and the rings beside the slices carry soft
placement blockages, so that placement leaves their lower horizontal tracks to the nets that cross
them. Taps, end caps and repair buffers may still stand there. The top is placed at a density of
0.50, since at 0.60 global routing left overflowed edges in the spine's logic.

Channels and rings
~~~~~~~~~~~~~~~~~~

A slice routes M1 to M6, so over a slice only M7 (vertical) is free to the top. Every east-west net
therefore runs in the channel or in the ring. The channel carries only the north-edge nets of each
slice (122 a slice, 244 at the cut beside the spine). The crossing buses run in the ring of their row.
The south ring carries slice 2's symbols under slice 0 and slice 0's samples under slice 2, and the
north ring does the same for slices 3 and 1. The slices' scan outputs are the exception. Their ports
stand on the south edge, so each is driven straight over its slice on M7 by one strong buffer beside
the slice pin.

We counted the horizontal tracks on M2, M4 and M6 with the pitches of the ASAP7 technology LEF
(0.036, 0.048 and 0.064 um). M2 is slow over long runs, so we also give M4 and M6 alone.

=================  =====  ==========  =======  ====  ================  ===========
cut                width  M2+M4+M6    M4+M6    nets  use of M2+M4+M6   use of M4+M6
=================  =====  ==========  =======  ====  ================  ===========
channel, per side  12 um  770         437      244   32%               56%
ring, symbols      8 um   513         291      84    16%               29%
ring, samples      8 um   513         291      131   26%               45%
=================  =====  ==========  =======  ====  ================  ===========

Global routing leaves 50% of M2, 30% of M3 and 20% of M4 to M7 to the detailed router. The top trial
routed globally with no overflow, with its fullest corridors at 80 of 104 derated M2 tracks in the
north ring and 91 of 133 M4 tracks in the south ring. Top sign-off 2 routed with no overflow and no
DRC marker.

Power grid and IR
-----------------

The slice's grid ends in its M6 straps, which are also its supply pins. The top's M7 straps land on
them, and the top's M8 and M9 carry power only.

=====  ==========================================  ==============  ========  ==============
level  layer                                       width (um)      pitch     direction
=====  ==========================================  ==============  ========  ==============
slice  M1, M2 rails                                0.018           row       along the rows
slice  M5 straps, crossing the SRAMs' M4 pins      0.216           2.7 um    north to south
slice  M6 straps, the slice's supply pins          0.288           5.4 um    east to west
top    M1, M2 rails                                0.018           row       along the rows
top    M5 straps, spine, ring and channels         0.216           2.7 um    north to south
top    M6 straps, spine, ring and channels         0.288           5.4 um    east to west
top    M7 straps over the whole die                0.544           10.8 um   north to south
top    M8 straps                                   1.6             10 um     east to west
top    M9 straps, three of each net a bump column  1.8             50 um     north to south
=====  ==========================================  ==============  ========  ==============

The slice's M5 straps have twice the stock density and width, which on the dense apply bands halved
the drop from the M6 pins at a fifth of the M5 tracks. Six of them cross every SRAM and drop onto its
M4 supply pins through vias of one cut row, whose M4 pad stays on the pin (see Closure decisions).
The top joins M6 to M7 and M8 to M9 with a wider cut pitch than the generator's default, which keeps
the deck's cut spacing. The platform gives M8 and M9 no resistance, so the top sets the values of
the extraction rules before the drop analysis.

Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating as a checkerboard. On this
outline the grid has 10 columns and 6 rows, or 30 bumps of each rail. Under each 20 um landing run
three M9 straps of each net, VDD at 2.0, 5.9 and 9.8 um west of the column centre and VSS as far
east of it, and each bump feeds its own net's straps at nine points. The straps stand 2.1 um apart,
because the grid generator drops, without a message, a strap that stands 2 um or less from its
neighbour. The bump map and the power sources for
sign-off come from one script that reads the die outline.

The static drop limit is 3% per rail at 1.25 times the virus power. Static drop scales with current,
so this is 3 / 1.25 = 2.4% at virus power. We divide it between the levels, whose drops add.

- The top, from the bumps to the slice pins, takes 2.0%, or 12.6 mV of 630 mV.
- The slice, from its M6 pins to the cells, takes 0.4%, or 2.5 mV.

=================================  ============  =============================================
part                               estimate      virus run
=================================  ============  =============================================
one slice, SRAMs at 2.5 mW         75 mW         59.8 mW (slice sign-off 4)
top, codebooks at 4.0 mW           35 mW         42.5 mW (top sign-off 3, less its slices)
block                              335 mW        281.7 mW (top sign-off 3)
=================================  ============  =============================================

In top sign-off 2 the drop analysis read 5.79% (VDD) and 5.66% (VSS), because it draws the current
of each slice pin shape from one node, and the slice's abstract then gave each M6 supply stripe as
one shape 172 um long, which the slice's own straps tap every 2.7 um. The slice's M6 supply pins are
now described in its abstract as abutting shapes no longer than the top's M7 strap pitch of 10.8 um,
over exactly the same metal, because the slice draws its current along the whole pin. Each piece
then takes one M6 to M7 via array of the top, and sign-off agrees with the project's ir-slices
check within 0.003 points. The layout of the slice does not change.

With the pieces, the drop was 2.10% (VDD) at the output buffers of the east edge's southern corner,
about 60 um from the nearest VDD bump, and 1.93% (VSS) at the northern one. Runs with single layers
made ideal showed most of it along the M9 straps from the bump rows to the corners, and most of the
rest in the top's M5 straps beside the east edge (run record Top drop: slice pins in pieces and a
stronger top grid). The M9 straps therefore went from two of 1.6 um to three of 1.8 um a rail under
each landing, and the top's M5 straps to the slice's width and pitch, with the bump map unchanged.
In top sign-off 3 the drop is 1.433% (VDD, at the east edge's southern corner) and 1.191% (VSS),
inside the 1.8% that leaves room for an ECO.

The virus average power must be at least 1.3 times that of the sustained run, for the whole block on
the same workload.

Clock
-----

The pin is at the south-west corner, at x = 4.0 um under the west end of the south ring, beside the
chip PLL. Each slice's tree is built by the flow's tree builder from the slice's clock pin at the
middle of its north edge, with skew held to 40 ps against the limit of 60 ps and register clock pins
to 70 ps of slew at the slow corner. The slices' Liberty views carry their internal latency, 275 ps
at SS and 153 ps at FF, so the top's sign-off times the slices with it.

The top's clock structure is built by script before the tree (``top_clock_trunk.tcl``), finding the
port, the slices, the spine, the channels and the ring by query:

- The trunk runs from ``clk_core`` along the south ring to the spine and up the spine to the level
  of the channels, with a ``BUFx16f_ASAP7_75t_L`` repeater at least every 75 um, each placed on the
  planned path and kept from later sizing.
- At the split two arms run west and east along the channels. Each ends in one buffer midway
  between the clock pins of its two slices, so the four slice pins are reached within 0.8 ps.
- The top's own registers hang on six taps after the split. Registers in the west and east rings
  take taps at the ends of the arms and share the slices' wire, while the spine's free registers and
  each clock gate take taps at the split. The tree builder builds only the leaf levels below the taps
  and the gates.
- After the tree each tap is delayed (``top_clock_balance.tcl``) so that its registers meet the mean
  arrival of the slices' registers at SS and FF together. The slices' tree is RVT, the top's
  buffers LVT, and the two speed up by different factors from SS to FF, so one delay can't fit both
  corners. The chains therefore mix LVT, RVT and SLVT buffers, whose delays scale apart.
- The ingest clock gate's enable comes from ``chs_tvalid``, and about 170 ps of gated tree stand
  between the gate and its registers. That branch aims 12 ps late at SS and 5 ps early at FF, which
  keeps the gate's setup and the payload inputs' hold both met. Once the top is routed, its ECO list
  gives the gate a faster threshold flavour of the same layout, whose shorter setup time and faster
  gated clock lift the gate's setup slack (records Top ECO and Route repair). The gate is SLVT, since
  with the LVT flavour of release 1.1 the rebuilt top kept only +4.7 ps there.
- The codebook SRAMs' clock pins are taken off the clock for the tree, since the tree builder put
  them on one macro tree with the slices. Each then gets its own copy of the leaf buffer of the
  nearest ungated register.
- The port budgets count from the mean clock arrival at the registers, which exists only once the
  tree is built, so both levels read their constraints again after the tree and repair timing there.

With the stock tree (top sign-off 2) the top's registers met the insertion and skew limits, but the
ingest registers behind their gate were clocked 63 ps after the flat block's mean at FF, and flat
hold of the stream inputs missed by 13.0 ps. The cause was the mix of threshold voltages above. The
figures below come from the project's clock-tree and flat-timing checks on the flat routed database
of release 1.1 (commit b596852, with the ECO), since sign-off counts one level's registers only.

===============================================  =============  ==============  ==============
figure                                           limit or plan  SS              FF
===============================================  =============  ==============  ==============
insertion, pin to any register                   650 ps         571.2 ps        344.5 ps
slice latency (slice Liberty)                    300 ps         275 ps          153 ps
skew within a slice                              60 ps          22.0 ps         18.3 ps
skew across the block                            120 ps         38.4 ps         24.6 ps
top port registers about the block's mean        30 ps          12.0 ps         13.1 ps
flat timing, worst setup / hold (both modes)     0 ps           +12.5 / +14.9   +156 / +2.3
===============================================  =============  ==============  ==============

Test
----

We use full scan with SDFH flops. They have only an inverting output, so chains invert. The flops are
swapped after the floorplan and stitched by location after global placement.

- Each slice has 16 chains, and the top has 72 ports (``scan_in[71:0]``, ``scan_out[71:0]``). The
  top's flops are stitched into a segment ahead of each of the 64 slice chains and into 8 chains of
  their own on ports 64 to 71 (see Trial synthesis).
- The segments and the top's own chains are balanced against the slice's longest chain of 391 flops.
  With the 7,559 top flops and 6,241 slice flops of top sign-off 2 a segment holds
  (7,559 - 8 x 391) / 72 = 61 flops, so chains 0 to 63 hold 451 or 452 flops and chains 64 to 71
  hold 456 or 457.
- At 100 MHz the longest chain shifts in 4.6 us.
- A chain runs within one clock-gate branch as long as it can, because every hop between branches
  needs hold buffers for the skew between them.
- The scan ports stand in the RTL with outputs tied low, and are listed as inserted.
- ``scan_en`` gets a buffer tree.
- In the shift mode ``scan_en`` is a timed port with the shift budget, not a constant, so that shift
  hold is repaired in the flow and timed at sign-off on the scan and functional paths. Only the
  functional mode holds it at 0 by case analysis.
- The reset is synchronous and the scan flops have no asynchronous pins, so nothing is asynchronous
  in either mode.
- ``scan_out`` carries no defined value in the functional mode, so that mode does not time it. The
  shift mode times every scan port with its budget.
- The functional comparisons of the top hold the slices' ``scan_in`` pins at 0 as well as
  ``scan_en``, because the top's segments drive them in the layout and the ports in the RTL. The
  slice's own proof shows that with ``scan_en`` at 0 they reach nothing.

The project's scan-shift simulation flushed every chain of the routed block, 32,523 flops in 72
chains, on the layout of top sign-off 2. The minimum reset length is 16 cycles, which covers the
reset pipeline and the apply pipeline.

Closure decisions
-----------------

The decisions below shaped the layout as built. The last column names the runs that showed the
need and the result.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - decision
     - reason and result
     - runs
   * - Slice outline derived again from the measured cells, 174.312 x 134.190 um
     - The first synthesis gave 36,591 cells against the estimate's 70,000.
     - slice trial
   * - Band regions released before the clock tree
     - With the bands in force the leaf buffers stayed out of them, at 89.6 ps of clock-pin slew at
       SS, 77 ps of skew and up to 395 ps of latency. Released, the tree gave 286 to 294 ps of
       latency, 8 ps of skew and 29 ps of slew at the typical corner.
     - slice trial
   * - Chains stitched by location within each clock-gate branch
     - The hold buffers after the tree fell from 3,256 to about 2,000.
     - slice trial
   * - The top's flops in 64 segments ahead of the slice chains and 8 chains of their own
     - 9,616 top flops in the planned 8 top chains would have been 1,202 flops a chain, against 700.
     - top trial
   * - Slice M5 straps at twice the stock density and width
     - On the dense apply bands this halved the drop from the M6 pins. The slice reads 0.162% on the
       virus run against its 0.4%.
     - slice sign-off 3
   * - Setup repaired with 30 ps in hand at the top, with hold repair stopping where it would break it
     - Hold buffers at FF on the west symbol inputs missed setup at SS by 4.4 ps. Setup now has
       +6.6 ps and hold +0.4 ps.
     - top sign-off 1, top sign-off 2
   * - Each codebook SRAM clocked by its own buffer from the register tree
     - Hung on a register leaf, its clock pin slowed that leaf to 81.0 ps of slew at TT against 60.
       Now 25.8 ps.
     - top sign-off 1, top sign-off 2
   * - SRAM supply vias of one cut row with an M4 pad on the pin
     - At the top, where the SRAM has no layout, the generator's 0.096 um pads broke M4.W.3 4,315
       times. Now no marker.
     - top sign-off 1, top sign-off 2
   * - The slices' ``scan_in`` held at 0 in the functional comparisons of the top
     - The top's segments drive those pins in the layout and the ports in the RTL, so 64 slice
       inputs differed. The equivalence and RTL comparisons now pass.
     - top sign-off 1, top sign-off 2
   * - Three more pairs of M9 straps between the bump columns, not kept
     - The sign-off drop moved only from 5.79% to 5.63%.
     - top sign-off 2
   * - Slice supply pins described in pieces of 10.8 um, more straps along the east edge
     - The top's drop is read with the slice pins at one node, and the worst drop of the ir-slices
       check sits at the east edge's output buffers.
     - top sign-off 2, to be run again
   * - Timing repaired again on the routed extraction, with one hold buffer a register pin
     - Routed, the slice's ``scan_in[3]`` kept +0.6 ps of the 10 ps of hold that the flow had given it
       before routing, and the top's worst setup path still carried hold buffers that routing had
       made needless. The flow's own hold repair after routing took some 200 buffers for a few
       pins and cost one scan input its setup. The slice now reads +10.4 ps of hold in sign-off.
     - route repair
   * - The ingest clock gate in its SLVT flavour
     - With the top rebuilt on the repaired slice, the LVT gate's enable kept +4.7 ps of setup, and
       the SLVT gate gave +11.6 ps on the same layout.
     - route repair

Sign-off levels
---------------

The slice is hardened once and signed off alone, then the top is signed off with the four slices as
a hardened block (LEF, GDS and Liberty at SS, TT and FF). Sign-off fits about 110,000 synthesized
cells in one level on this machine, and neither level comes near it.

======================  ==================  ==================
                        ``hbf_slice``       ``hbf_top``
======================  ==================  ==================
own cells, estimate     70,000              32,000
planned cells (limit)   93,400              42,700
signal layers           M1 to M6            M1 to M7
supply layers           up to M6            up to M9
IR limit                0.4%                2.0%
SRAMs                   6 x 256x128         2 x 256x256
bench goals             none                symbol, QR, latency
======================  ==================  ==================

Sign-off allows 1.5 times the planned cells, or twice the estimate. The bench goals at the top are at most 6,336 cycles a symbol, 581 cycles a QR group and 10 cycles of
apply latency, from the sustained run. The SRAM Liberty views are typical only (0.7 V, 25 C), so
every path through an SRAM is timed with a derate, and its slack is an estimate. The project's own
scripts cover what sign-off does not measure: flat timing across the hierarchy, insertion and skew,
utilization, pin sides, macro orientation, scan chains, routing layers, the bump map, the SLVT share
(at most 35%), the power ratio, a scan shift simulation through every chain, and a four-state reset
simulation.

Trial synthesis
---------------

The first synthesis of both levels at SS with LVT, RVT and SLVT cells gave far fewer cells than the
estimates. ``COLUMNS`` stays at 4, the upper end of its range, since 2 would halve the apply
columns and make the block smaller still. The block comes to about 180,000 synthesized cells, and
about 240,000 placed cells with taps, scan and repair (four slices of 44,472 and a top of 59,237
in the slice and top trial runs), against the 310,000 of the
estimate. Nothing is padded to reach the estimate, so the planned size is corrected to these counts.

==================  ================  ================  ================  ================
level               cells, estimate   cells             cell area (um2)   flops
==================  ================  ================  ================  ================
``hbf_slice``       70,000            36,591            5,203             6,241
``hbf_top``         32,000            33,920            not measured      7,559
block               310,000           180,284                             32,523
==================  ================  ================  ================  ================

The slice outline was derived again from its measured area. At 62% utilization and 1.3:1 it is
174.3 x 134.2 um, against the estimate's 192 x 148 um, and the die follows from it.

The top's flops do not fit the planned 8 top chains of at most 700 flops. They are stitched instead
into 72 segments by location: 64 segments each run ahead of one slice chain (``scan_in[16k+j]``, a top
segment, then chain ``j`` of slice ``k``, then ``scan_out[16k+j]``), and 8 segments form the top's own
chains on ``scan_in[71:64]`` and ``scan_out[71:64]``. The 72 scan ports stay as planned and every chain
stays under 700 flops.

RTL freeze
----------

The RTL was frozen for release 1.0 and 1.1. The last changes before the freeze kept every array read
and write of the QR engine in range from any power-up state, so that the top's equivalence proof holds
every unknown value, and changed no function. The section Changes after release 1.2 gives what has
changed since. The areas below are those of the placed layouts of
that RTL (the project's utilization check on ``3_place.odb``), with taps counted as cells and fill
left out. The outline that joins the limits is the top's die of 474.336 x 296.460 um.

==================  ======================  =================  =====================  ============
level               standard cells (um2)    macros (um2)       macro contents         die (um)
==================  ======================  =================  =====================  ============
``hbf_slice``       6,018                   8,427              6 x 256x128 SRAM       174.312 x
                                                                                      134.190
``hbf_top``         6,242                   99,150             4 slices, 2 x 256x256  474.336 x
                                                                SRAM                   296.460
block               30,314                  39,294 of SRAM                            474.336 x
                                                                                      296.460
==================  ======================  =================  =====================  ============

The block's standard-cell area is the top's and four slices'. Its SRAM area is 24 slice SRAMs of
1,404.5 um2 and two codebook SRAMs of 2,793 um2.


Changes after release 1.2
-------------------------

Release 1.2 made the chain samples round half to even as an ECO on release 1.1's routed slice. Two
faults of the RTL were then found, and both change the layout:

- A symbol had 66 groups whatever ``COLUMNS`` was, so a ``COLUMNS = 2`` build honoured only every
  other ``sym_first`` of a 200 MHz carrier. ``GROUPS`` now follows ``COLUMNS`` (66 at 4, 33 at 2), and
  with it the symbol length, the ingest's index check, the QR engine's fresh bits and search, and the
  store's regions. At ``COLUMNS = 4`` both levels synthesize to the same netlists as before.
- The QR engine took the first slice in turn whose store-port grant was on offer in the cycle of the
  pick, so the job order followed the phases of the four store arbiters, and a slice whose port the
  ingest kept busy was passed over. The turn is now a register that holds the next slice with a fresh
  record, and the read waits for that slice's grant. The top's QR control changes with it.

The second change touches the top's control logic, where no functional ECO has been built, so we
rebuild both levels with the flow rather than patch the routed databases. The rounding change is
folded into ``rtl/``, the model and the testbench, and the flow builds the new layouts from the
frozen floorplan, grid, clock and repair scripts, with the same outline, pins and SRAM placement. The
ECO's patches, scripts and sign-off configurations stay in the tree, outside the build and CI. They
run at commit 1d4be2a, whose ``make top-eco`` builds release 1.2.

ECO: chain samples rounded half to even
----------------------------------------

This section describes the ECO of release 1.2. Its RTL change is now part of ``rtl/``.

Release 1.1 rounds the chain samples half up, so every tie moves towards plus infinity and the
samples that feed the IFFT carry a bias at the ties. Release 1.2 rounds them half to even, as the
section Layer symbols and chain samples of the interface specification states. The QR engine keeps
its rounding, and nothing else changes at any port: the same cycles, the same latency and the same
pins.

The change was made as an ECO on the signed-off slice, because it touches only the last stage of the
apply pipeline of each column and the slice's layout, timing and drop were closed. Up to commit
1d4be2a the frozen RTL and scripts build release 1.1, and ``eco/round_half_even`` holds the change as
patches to the RTL, the reference model and the testbench, which make applies to a copy under
``build/eco``.

The RTL keeps the half-up sum, shift and clip of each column. Each column also flags a tie on each of
its two samples, and the slice clears the LSB of a tied sample that is not clipped high. The bias has
already rounded a tie up, so clearing the LSB keeps the carry of an odd quotient and takes back that
of an even one. A sample clipped high keeps its LSB, and one clipped low has it clear. The tie is
tested on the carry-save form of the low sum bits, because the sum itself arrives too late in the
cycle for a zero test after it: the low ``k`` bits of ``x + y`` are zero exactly when bit ``i`` of
``x ^ y`` equals bit ``i - 1`` of ``x | y`` for every ``i`` below ``k``.

Only the LSB of each of the eight samples of a slice changes, so eight registers of the slice output
(``chain_data`` bits 0, 16, ... 112) take a new next state. The ECO stage brings their new fan-in
cones from the synthesis of the patched RTL into release 1.1's routed database. A cone stops at
registers, ports and SRAMs, and at every net whose value the database already has, found by
simulating both netlists on the same random values. A net of the database that the patch would load
more than twice feeds one new buffer instead, so that the old paths through it keep their timing.
Cells left without loads are removed.

What is frozen and what may move:

- Both levels keep their pins, pin order and outline.
- The top keeps its netlist and placement. Its GDS is merged again with the new slice layout, and it
  is signed off again on the slice's new Liberty, power and GDS.
- The slice keeps its placement and clock tree, except for the cells that the patch removes. Only
  new cells and cells that the repair sizes up are placed, with every other cell locked, and only the
  nets whose pins changed are routed again. The repair of the new paths may size cells on them and
  remove buffers there, with the cells that the flow bars barred too.
- A rounding stage that cannot meet timing without another register would be a new design step, not
  an ECO.
