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
  specification. It keeps a fresh bit for each group of each slice (264 bits). A precoder load clears the fresh bit
  and cancels a job on that group whose result has not started to be written.
- ``hbf_beam`` holds two 256x256 codebooks and two 14-entry schedules, and sends 8 codeword beats on
  each ``tmg_symbol`` that finds it idle.
- ``hbf_regs`` holds enable, shift and exercise. ``hbf_reset`` registers ``rst_n`` near its pin and
  passes it to the slices through a 3-cycle pipeline.
- One store-port arbiter per slice lets ingest and QR take turns on the slice's store port, one whole
  burst at a time.

Slice (``hbf_slice``, about 70,000 cells at C = 4 and 45,000 at C = 2, estimates):

- ``hbf_store`` owns six 256x128 SRAMs used side by side as one 256 x 768-bit memory. Records, bank 0
  and bank 1 take 66 words each. It keeps a valid, an active-bank and a pending bit per group in flops.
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
frozen flip set. At the RE that starts a slot every pending group flips. Groups 1 to 65 are fetched
after that RE, so they read the new active bank directly. Group 0 is fetched during group 65 of the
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

The port list is in the interface specification. Here we give only where the ports stand.

=====================  ==================================================  =====
top edge               interfaces                                          pins
=====================  ==================================================  =====
southwest corner       ``clk_core``                                        1
south                  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   146
west                   layer symbols of the four slices                    336
east                   chain samples of the four slices                    524
north                  channel stream, codeword writes, timing             329
=====================  ==================================================  =====

=====================  ==================================================  =====
slice edge             interfaces                                          pins
=====================  ==================================================  =====
west                   ``sym_*``, beside the apply bands                   84
east                   ``chain_*``, beside the apply bands                 131
north, middle          ``clk_core``, in the centre pin channel (x = 96)    1
north, west gap        ``rst_n``, store port, ``cfg_*``, scan              121
=====================  ==================================================  =====

Floorplan
---------

The sizes below use 0.13 um2 a cell. They are estimates and will be recomputed from the trial
synthesis.

Slice
~~~~~

- The cells take 70,000 x 0.13 = 9,100 um2 and the SRAMs 6 x 16.72 x 84 = 8,427 um2.
- At 62% utilization (cells and macros over the core) the slice needs 17,527 / 0.62 = 28,270 um2.
- At 1.3:1 the height is sqrt(28,270 / 1.3) = 147.5 um, and we take 192 x 148 um (28,416 um2).
- At C = 2 the slice needs (5,850 + 8,427) / 0.62 = 23,030 um2, or 173 x 133 um.

Every fakeram pin is on M4 on one 84 um side, so the SRAMs stand in pairs whose pin edges face a
12 um pin channel. The row of three pairs runs along the north edge and is 6 x 16.72 + 3 x 12 =
136.3 um wide, against the slice width of 192 um (71%, and 79% of the 173 um of a C = 2 slice). We
keep 4 um at each slice edge, which leaves two gaps of 23.8 um between the pairs. The centre pair is
centred on x = 96 um.

The row takes 84 of the 148 um. The 64 um below it hold the C apply bands, which run from the west
edge to the east edge, and a strip for the coefficient fetch and slice control. At 62% that region
holds about 7,600 of the 9,100 um2 of cells. The rest (the store with its staging registers, and the
hold buffers at the SRAM inputs) goes into the pin channels and gaps of the row, which have about
7,700 um2 free. Each pin channel has 333 M3 and 250 M5 vertical tracks, against the 256 read-data
nets of its pair that run south to the bands and about 20 address and control nets.

Top
~~~

- The height is 2 x 148 um of slices, a 12 um channel and 2 x 8 um of ring, or 324 um.
- At 1.6:1 the width is 1.6 x 324 = 518 um.
- The spine is 518 - 2 x 192 - 2 x 8 = 118 um wide and 308 um high.
- The die is 518 x 324 um, or 0.168 mm2 (470 x 294 um with a 108 um spine at C = 2).

The slices form a 2 x 2 array. The south row (slices 0 and 2) is placed R0 and the north row
(slices 1 and 3) MX, so every slice's north edge faces the channel and its apply bands face the die
edge. The spine between the west and east pairs holds the top logic: ingest and beam controller at
its north end beside their pins, the two codebooks below them, and the QR engine, arbiters and reset
pipeline further south. The codebooks form one pair about a 12 um pin channel, 2 x 33.25 + 12 =
78.5 um wide against the 118 um spine. The top's cells and codebooks need 4,160 + 5,586 um2, only 27%
of the spine, and the rest of it takes the crossing repeaters, the top pipeline registers and the
clock trunk. The outline is therefore set by the aspect ratio, not by the top's own cells.

==================  ==============  ==============
region              x (um)          y (um)
==================  ==============  ==============
die                 0 to 518        0 to 324
slice 0, R0         8 to 200        8 to 156
slice 1, MX         8 to 200        168 to 316
west channel        8 to 200        156 to 168
spine               200 to 318      8 to 316
slice 2, R0         318 to 510      8 to 156
slice 3, MX         318 to 510      168 to 316
east channel        318 to 510      156 to 168
==================  ==============  ==============

Channels and rings
~~~~~~~~~~~~~~~~~~

A slice routes M1 to M6, so over a slice only M7 (vertical) is free to the top. Every east-west net
therefore runs in the channel or in the ring. The channel carries only the north-edge nets of each
slice (122 a slice, 244 at the cut beside the spine). The crossing buses run in the ring of their row.
The south ring carries slice 2's symbols under slice 0 and slice 0's samples under slice 2, and the
north ring does the same for slices 3 and 1.

We counted the horizontal tracks on M2, M4 and M6 with the pitches of the ASAP7 technology LEF
(0.036, 0.048 and 0.064 um). M2 is slow over long runs, so we also give M4 and M6 alone.

=================  =====  ==========  =======  ====  ================  ===========
cut                width  M2+M4+M6    M4+M6    nets  use of M2+M4+M6   use of M4+M6
=================  =====  ==========  =======  ====  ================  ===========
channel, per side  12 um  770         437      244   32%               56%
ring, symbols      8 um   513         291      84    16%               29%
ring, samples      8 um   513         291      131   26%               45%
=================  =====  ==========  =======  ====  ================  ===========

The flow's M2 tracks follow the cell rows (7 per 270 nm), and its global router takes a 25% layer
adjustment, which brings the channel to about 560 tracks (44%) and the ring to about 370 (35% for
the samples). The clock trunk adds one net with its own spacing to the south ring and to the channel.

Pins per edge
~~~~~~~~~~~~~

Pins on the west and east edges are on M4 and M6, and on the north and south edges on M5 and M7
(M3 and M5 inside a slice).

==============  ===========================  ======  ========  ====
edge            span                         pins    tracks    use
==============  ===========================  ======  ========  ====
top west        72 um at each end            168     2,625     6%
top east        72 um at each end            262     2,625     10%
top north       spine, 118 um                329     4,301     8%
top south       spine, 118 um                146     4,301     3%
slice west      64 um beside the bands       84      2,333     4%
slice east      64 um beside the bands       131     2,333     6%
slice north     west gap, 23.8 um            121     1,158     10%
==============  ===========================  ======  ========  ====

The 72 um spans are the 64 um of the apply bands and the 8 um of the ring beyond them.

Clock
-----

The pin is at the southwest corner, beside the chip PLL. The trunk runs east along the south ring to
the middle of the spine (about 259 um), north up the spine to the channel (about 158 um), and splits
west and east along the channel to the four slice clock pins (about 155 um each way). The slice clock
pin sits at the exact middle of the north edge, so the four slices are equidistant from the split.
That is about 570 um of buffered wire from the pin to each slice.

The slices' Liberty views carry their internal clock latency, and the top's registers are balanced
against it. Every port register of the top is clocked from taps after the split, with matched wire,
and never through delay chains near the root. ASAP7 has one RC set, and delay cells speed up about
twice as much as wire at the fast corner, so a delay chain that balances at the slow corner is about
64 ps off at the fast one.

=================================================  ==========================================
budget                                             ps
=================================================  ==========================================
insertion, pin to any register (limit 650)         trunk 300, slice tree 300, margin 50
skew within a slice (limit 60)                     60
slice clock pins                                   within 30 of each other
top registers                                      within 30 of the mean of the slice registers
top port registers, slow and fast corners          within 30 of their mean (sign-off 40.7)
=================================================  ==========================================

Across the block the slice registers lie within 15 + 30 = 45 ps of their mean (half the pin spread
plus half the slice skew), and the top registers within 30 ps, so the block skew is at most 90 ps
against the limit of 120. The 40.7 ps window is 5% of the period. Sign-off counts one level's
registers only, so insertion and skew are measured by the project's own script on the flat routed
database.

Power grid and IR
-----------------

The virus power below is an estimate at 0.63 V. The SRAM figures are the specification's estimates,
since the models carry no power.

=================================  ==========
part                               mW
=================================  ==========
slice logic                        60
slice SRAMs, 6 x 2.5               15
four slices                        300
top logic                          27
codebooks, 2 x 4.0                 8
block                              335
=================================  ==========

That is 2.0 W/mm2 over 0.168 mm2 and 532 mA per rail (665 mA at 1.25 times).

The limit is 3% per rail at 1.25 times virus power. Static drop scales with current, so this is
3 / 1.25 = 2.4% at virus power. We divide it between the levels, whose drops add.

- The top, from the bumps to the slice pins, takes 2.0%, or 12.6 mV of 630 mV.
- The slice, from its M6 pins to the cells, takes 0.4%, or 2.5 mV.

The slice grid has M1 and M2 rails, M5 and M6 straps, and pins on M6 over the whole slice. The M5
straps cross the SRAMs' M4 supply pins.

At the top, M7 straps drop onto the slices' M6 pins and onto the spine's own grid. M8 and M9 carry
power only, as wide straps. Bumps sit on a 50 um grid over the whole die, VDD and VSS alternating as
a checkerboard, and each bump feeds the M9 straps under its 20 um landing. On this outline a centred
grid of 10 by 7 bumps fits (35 of each rail), or about 15 mA a bump at virus power. The bump map and
the power sources for sign-off come from one script that reads the die outline.

The hot spots are the clock trunk near the southwest corner, the crossing repeaters in the rings and
the apply bands, which sit beside those repeaters, with the 512 east outputs leaving under the same
straps. We clear them with straps and vias first, and with spread buffers only where timing shows
slack, to avoid giving back the timing those buffers bought.

The virus average power must be at least 1.3 times that of the sustained run, for the whole block on
the same workload.

Test
----

We use full scan with SDFH flops. They have only an inverting output, so chains invert. The flops are
swapped after the floorplan and stitched by location after global placement.

- Each slice has 16 chains and the top 72 (``scan_in[71:0]``, ``scan_out[71:0]``), each under
  about 700 flops. 64 of the top's chains run through a slice chain after a segment of top flops
  (see Trial synthesis).
- At 100 MHz a 700-flop chain shifts in 7 us.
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

The minimum reset length is 16 cycles, which covers the reset pipeline and the apply pipeline.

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

The RTL is frozen at the commit that adds this section. The last changes kept every array read and
write of the QR engine in range from any power-up state, so that the top's equivalence proof holds
every unknown value, and changed no function. The areas below are those of the placed layouts of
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

