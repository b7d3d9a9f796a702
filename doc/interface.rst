Gopalganj-HBF interface
=======================

Gopalganj-HBF precodes four carriers. Each slice takes resource elements (REs) of four layers on its
west port, multiplies them by the precoder of the RE's group and sends eight chain samples out of its
east port. The top receives channel records and configuration on a 256-bit stream, computes
zero-forcing precoders with its QR engine and writes them into the slices, and issues analog
codewords on every symbol pulse. This note gives everything that can be seen at the ports, so that
the design can be verified from it.

Everything runs on ``clk_core`` and every input is sampled on its rising edge. A cycle number in this
note counts rising edges. "Accepted" means valid and ready both high at a port in the same cycle.
Bus bits for slice ``k`` of a width ``W`` sit at ``k*W`` to ``k*W+W-1``. ``COLUMNS`` is the number of
apply columns per slice (4 as built), and ``PHASES = 8 / COLUMNS``.

Top ports
---------

=================  ===  =====  ==========================================================
port               dir  width  function
=================  ===  =====  ==========================================================
clk_core           in   1      the only clock, 1,228.8 MHz in function, 100 MHz in shift
rst_n              in   1      synchronous reset, active low
scan_en            in   1      scan shift enable, 0 in function
scan_in            in   72     scan chain inputs (chains 16k to 16k+15 are slice k's)
scan_out           out  72     scan chain outputs
sym_valid          in   4      an RE is offered, one bit a slice
sym_ready          out  4      the slice can take an RE in this cycle
sym_first          in   4      the RE is the first of a symbol
sym_slot           in   4      with sym_first, the symbol is the first of a slot
sym_data           in   320    four layer symbols a slice
chain_valid        out  4      a beat of chain samples
chain_first        out  4      the beat is the first of a symbol
chain_sel          out  4      0 for chains 0 to 3, 1 for chains 4 to 7
chain_data         out  512    four chain samples a slice
chs_tvalid         in   1      channel stream beat offered
chs_tready         out  1      channel stream beat taken
chs_tdata          in   256    channel stream data
chs_tlast          in   1      last beat of a packet
cw_valid           out  1      a codeword beat
cw_addr            out  3      beat number, 0 to 7
cw_data            out  64     codeword data
tmg_slot           in   1      slot pulse from the radio timing
tmg_symbol         in   1      symbol pulse from the radio timing
=================  ===  =====  ==========================================================

Every output is driven by a register. The scan ports stand in the RTL with ``scan_out`` tied low. The
chains are inserted after the floorplan, and ``scan_out`` then follows the last register of its chain,
so it carries no defined value in the functional mode.

Formats
-------

Numbers are two's complement. A complex value is stored with I in the lower half and Q in the upper
half of its field.

=====================  =====================================================================
item                   layout
=====================  =====================================================================
layer symbol           20 bits, layer ``k`` of an RE at ``sym_data[20k+19:20k]`` of its slice, 10-bit I and Q
chain sample           32 bits, position ``j`` of a beat at ``chain_data[32j+31:32j]``, chain ``4*chain_sel+j``, 16-bit I and Q
element                24 bits, 12-bit I and Q
word                   768 bits, element of chain ``i`` and layer ``k`` at bits ``24e+23:24e`` with ``e = 4i + k``
codebook entry         256 bits, element ``n`` (0 to 31) at bits ``8n+7:8n``, phase in ``[5:0]`` and gain in ``[7:6]``
=====================  =====================================================================

A word holds either a channel record (``h[i][k]``, the uplink channel from layer ``k`` to chain ``i``
as seen through the current analog codewords) or a precoder (``c[i][k]``, the coefficient that
layer ``k`` contributes to chain ``i``).

Channel stream
--------------

The stream follows AXI4-Stream. A beat is accepted when ``chs_tvalid`` and ``chs_tready`` are both high.
Every packet starts with a header beat and ends with the beat that carries ``chs_tlast``.

Header beat:

==============  ===========================================================
bits            field
==============  ===========================================================
[3:0]           type
[5:4]           slice
[6]             polarization (codebook entry and beam schedule)
[15:8]          index
[47:16]         register data (register write)
[255:48]        ignored
==============  ===========================================================

=====  ===============  =============  ============================================  ===========
type   packet           payload beats  index                                         destination
=====  ===============  =============  ============================================  ===========
1      channel record   3              group, 0 to 65 (0 to 32 at ``COLUMNS = 2``)   record region of the slice
2      precoder load    3              group, 0 to 65 (0 to 32 at ``COLUMNS = 2``)   next bank of the slice
3      codebook entry   1              beam, 0 to 255                                codebook of the polarization
4      beam schedule    1              entry, 0 to 13                                schedule of the polarization
5      register write   0              register address                              configuration register
=====  ===============  =============  ============================================  ===========

Payload beat ``b`` of a record or precoder carries word bits ``256b+255:256b``. The payload of a
codebook entry is the entry itself. The payload of a beam schedule carries the beam number in bits
``[7:0]``. A register write is a single beat, so its header carries ``chs_tlast``.

A packet is malformed when its type is not one of the five, its index is out of range, ``chs_tlast``
comes before the last payload beat, or it is missing on the last payload beat. A malformed packet is
dropped, from its header up to and including the beat that carries ``chs_tlast``. Nothing of it is
written, and no beat of it changes any state. A register write to an address outside the table below
is dropped as well.

After reset the ingest discards every beat up to and including the first beat with ``chs_tlast``.
This removes the rest of a packet that the reset cut short. The source must therefore finish an
interrupted packet, or send a one-beat packet (a register write to an unused address serves), before
its first real packet after a reset.

``chs_tready`` is low during reset. It also goes low while the ingest transfers a record or precoder
to a slice, and in a cycle in which a codebook write would meet the beam controller's read (see
below). The source may hold ``chs_tvalid`` and its data for any number of cycles. While
the slice's store port is free, a record or precoder packet holds ``chs_tready`` low for at most 32
cycles after its last beat, so back-to-back packets of four beats are taken at most 36 cycles apart.

Registers
---------

=========  ===========  ======  ============================================================
address    name         reset   bits
=========  ===========  ======  ============================================================
0x00       enable       0       ``[3:0]`` slice enables
0x01       shift        0       ``[4k+3:4k]`` output shift of slice ``k``
0x02       exercise     0       ``[0]`` exercise reads in every SRAM
=========  ===========  ======  ============================================================

A register write whose header is accepted in cycle ``t`` is seen by the slices from cycle ``t + 8``.
Enable and shift are shadowed in each slice and take effect with the next honoured ``sym_first`` (see
below). A ``sym_first`` accepted at the west port in cycle ``t + 8`` or later sees the new value. One
accepted in cycles ``t + 1`` to ``t + 7`` may see the old or the new value, and one accepted in cycle
``t`` or earlier sees the old value. No RE ever mixes two settings.

Layer symbols and chain samples
-------------------------------

Each slice has its own west and east ports. ``sym_ready`` is a register output that never depends on
``sym_valid`` in the same cycle. While a slice is enabled and out of reset it raises ``sym_ready``
for one cycle in every ``PHASES`` cycles (every other cycle at ``COLUMNS = 4``), and it is never high
in two cycles fewer than ``PHASES`` apart. A symbol has 66 groups of 48 REs (3,168 REs) at
``COLUMNS = 4`` and 33 groups (1,584 REs) at ``COLUMNS = 2``. With the source never empty, an RE is
accepted every ``PHASES`` cycles, so a symbol takes 6,336 cycles in both builds.

The slice counts REs. RE ``n`` of a symbol belongs to group ``n / 48``. An RE with ``sym_first`` is
honoured only where the count is at RE 0, that is, at the first RE after the slice starts or after the
last RE of the previous symbol. There it starts a symbol, loads the shadowed enable and shift, and with
``sym_slot`` also starts a slot. A ``sym_first`` elsewhere is ignored, and so is its ``sym_slot``, and
the RE is processed as an ordinary one. When a symbol passes its last RE without a new ``sym_first``,
the slice goes on with an unmarked symbol: the count restarts at 0, no setting is loaded and no slot
starts.

After reset, and after the enable bit of a slice goes from 0 to 1, the slice accepts REs and discards
them, with no output, until one carries ``sym_first``. That RE is honoured. An enable written 0 and
then 1 again before the next honoured ``sym_first`` has no effect. When an honoured
``sym_first`` loads an enable of 0, its RE is discarded and ``sym_ready`` stays low until the enable
bit is 1 again. At ``COLUMNS = 4`` the slice cannot see that RE in time to hold back its next
``sym_ready``, so ``sym_ready`` is high once more, two cycles after the disabling RE was accepted, and
an RE taken then is discarded as well. A disable therefore lets the current symbol finish. The first
``sym_ready`` after reset or after an enable may come late, while the slice fetches its group 0
precoder. After an enable whose header is accepted in cycle ``t`` it comes by cycle ``t + 8 + PHASES``.

For every processed RE the slice computes, for each chain ``i``,

``acc[i] = sum over k of x[k] * c[i][k]`` (complex, exact), and
``y[i] = sat16(rnde(acc[i], s))`` for I and Q, with ``s`` the shadowed shift of the slice.

Here ``rnde`` rounds half to even. For ``s`` of 1 or more, with ``q = floor(x / 2^s)`` and
``r = x - q * 2^s``, ``rnde(x, s)`` is ``q + 1`` when ``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and ``q``
is odd, and ``q`` otherwise. ``rnde(x, 0) = x``. ``sat16`` clips to -32,768 and 32,767, after the
rounding. ``c`` is the active precoder of the RE's group. A group that has had no precoder since
reset gives ``y = 0``.

Release 1.1 rounded the chain samples half up, ``y[i] = sat16(rnd(acc[i], s))`` with the ``rnd``
defined under QR engine. The two differ only at a tie (``r = 2^(s-1)``) with ``q`` even, where half up
gives ``q + 1``. Ties:

===  ========  =======  =======================  ============
s    x         q        half up (release 1.1)    half to even
===  ========  =======  =======================  ============
1    5         2        3                        2
1    7         3        4                        4
1    -3        -2       -1                       -2
1    -5        -3       -2                       -2
15   81,920    2        3                        2
15   114,688   3        4                        4
15   -49,152   -2       -1                       -2
15   -81,920   -3       -2                       -2
===  ========  =======  =======================  ============

At the limits, with ``s = 1`` (the rounded value, then ``y`` after ``sat16``):

=========  =======  ====  =======================  =====================
x          q        r     half up (release 1.1)    half to even
=========  =======  ====  =======================  =====================
65,533     32,766   1     32,767, y = 32,767       32,766, y = 32,766
65,535     32,767   1     32,768, y = 32,767       32,768, y = 32,767
65,536     32,768   0     32,768, y = 32,767       32,768, y = 32,767
-65,535    -32,768  1     -32,767, y = -32,767     -32,768, y = -32,768
-65,537    -32,769  1     -32,768, y = -32,768     -32,768, y = -32,768
-65,538    -32,769  0     -32,769, y = -32,768     -32,769, y = -32,768
-65,539    -32,770  1     -32,769, y = -32,768     -32,770, y = -32,768
=========  =======  ====  =======================  =====================

The bench run ``+test=rounding`` checks the rule on I and Q of every chain, and so in every apply
column, with ties at each shift from 1 to 15 of both signs and both parities of ``q``, with values
that round to 32,768 and -32,769, and with the ties at the limits, ``q`` from 32,766 to 32,767 and
from -32,770 to -32,768.

Each processed RE leaves as two beats, ``chain_sel`` 0 with chains 0 to 3 and ``chain_sel`` 1 with
chains 4 to 7. For an RE accepted in cycle ``t`` the last beat leaves in cycle ``t + 6 + PHASES`` and
the first ``PHASES / 2`` cycles before it (cycles ``t + 7`` and ``t + 8`` at ``COLUMNS = 4``). The
apply latency is therefore 8 cycles at ``COLUMNS = 4`` and 10 at ``COLUMNS = 2``, the same in every
slice. ``chain_first`` is high on the first beat of an RE that was honoured with ``sym_first``.
``chain_valid`` is low in every other cycle, and ``chain_first``, ``chain_sel`` and ``chain_data`` are
then 0. The east port has no ready signal.

Precoder banks and the flip
---------------------------

Each slice keeps three regions with one word for each group: channel records, bank 0 and bank 1. For
each group it keeps a valid bit, an active-bank bit and a pending bit, all 0 after reset.

A precoder (from a precoder load or from the QR engine) is written to the group's inactive bank as
one whole word, at once, and sets the group's pending bit. A second precoder for the same group before
the flip replaces the first.

At the RE that starts a slot (honoured ``sym_first`` with ``sym_slot``), every group whose pending bit
is set flips: its active bit is inverted, valid is set and pending is cleared. The RE that starts the
slot, and every later RE of group 0 in that symbol, already uses the new precoder. A precoder whose
write completes in the same cycle as the slot-starting RE arrives at the slice, or later, flips at the
next slot. Precoders written before that cycle flip at this slot, group 0 included, whatever their
offset from the slot start.

The slice's store port (below) is internal to the block, so at the block's ports the flip shows only
in the chain samples. Seen from the ports, a precoder load whose last beat is accepted in cycle ``t`` is
written into its slice by cycle ``t + 96``, even when the QR engine is using the same slice's store
port. A slot start accepted at the west port in cycle ``t + 96`` or later flips it. One accepted before
cycle ``t`` flips it at the following slot. One in between flips it at either slot, but always whole:
every RE of a group uses exactly one of the two precoders.

QR engine
---------

The QR engine keeps a fresh bit for each group of each slice. The bit is set when the ingest has
written a channel record for the group. It is cleared when the QR engine starts a job on that record,
and when a precoder load for the group is accepted. A precoder load also cancels a job of that
group whose result has not started to be written, so that only a record received after the load can
replace a loaded precoder. A record that arrives while a job on its group runs sets the fresh bit
again and is processed after that job.

The engine runs one job at a time. For each job it picks the next slice in turn (slice 0 to 3, from
the one after the last served) that has a fresh record, and in that slice the group that the search
finds. It then waits for that slice's store-port grant to read the record. The next slice is chosen
once the previous read has started. The choice holds from the cycle in which that slice's search
finds a group until its read, which can come a whole job later, so a record of another slice that
becomes fresh meanwhile waits for a later turn. The pick does not look at the store ports, so no
slice is passed over because its store port is busy. The search in a slice steps one group a cycle
from the group after the last served, so it can reach a record up to 66 cycles after the record is
written, and every record that becomes fresh before the pick takes part. The order is not otherwise
guaranteed, so the bench checks only that every group ends on the precoder of its newest record or
load. A job's precoder is written to the slice's next bank like a precoder load. With records always
waiting, jobs complete at most 581 cycles apart on average. With the engine idle, the precoder of a
record whose last beat is accepted in cycle ``t`` flips at a slot start accepted in cycle ``t + 600``
or later.

The job computes ``W = conj(Q R^-H)`` for the record ``H`` (8 by 4), which for a full-rank record makes
``H^T W`` a real positive multiple of the identity, up to rounding. Because ``R`` is rounded at the
record's own scale, ``H^T W`` is within about 0.3% of a multiple of the identity for records that use
the full 12-bit range, and the error grows as the record shrinks (about 2% at a largest element of 256
and 30% at 16). The source should therefore scale each record to the full range.

The arithmetic is exact integer arithmetic with the rounding ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)``
for ``s`` of 1 or more and ``rnd(x, 0) = x``, which rounds half up (unlike the chain samples, see Layer
symbols and chain samples), and ``satN``, which clips to the ``N``-bit signed range. ``conj`` negates
Q, and products of complex values are formed exactly before they are rounded, each part on its own.

.. code-block:: text

   v[i][k] = h[i][k]                       for chain i in 0..7, layer k in 0..3

   for k in 0..3:
       n = sum over i of (I(v[i][k])^2 + Q(v[i][k])^2)
       if n < 256: every c[i][k] = 0, stop
       z = the integer with 2^25 <= n * 4^z < 2^27            (0 to 9)
       m = n * 4^z
       r[k] = the largest integer r with r^2 * m <= 2^68      (22 bits)
       e[k] = z
       q[i][k] = sat16(rnd(v[i][k] * r[k], 20 - z))           for every i
       for j in k+1..3:
           R[k][j] = rnd(sum over i of conj(q[i][k]) * v[i][j], 14)
           v[i][j] = sat16(v[i][j] - rnd(q[i][k] * R[k][j], 14))   for every i

   zmax = the largest e[k]
   g = 14 - zmax
   for k in 3 down to 0:
       for every i:
           x = sat24(q[i][k] - sum over l in k+1..3 of rnd(w[i][l] * conj(R[k][l]), g))
           w[i][k] = sat24(rnd(x * r[k], 20 + zmax - e[k]))

   M = the largest |I(w[i][k])| or |Q(w[i][k])| over every i and k
   s = max(0, bits(M) - 11)                # bits(M) is the length of M in binary, bits(0) = 0
   I(c[i][k]) = sat12(rnd(I(w[i][k]), s))
   Q(c[i][k]) = sat12(rnd(-Q(w[i][k]), s))

``r[k]`` is the reciprocal square root of the column norm, ``2^(34-z) / sqrt(n)`` rounded down, and
``q`` is the unit column scaled by 2^14. The sum over ``l`` is empty for ``k = 3``. A record with a
column that is zero, or that depends on the earlier columns, ends at ``n < 256`` and gives an all-zero
precoder, which is written and flips like any other.

Beam controller
---------------

The controller holds a codebook of 256 entries and a schedule of 14 entries (beam numbers) for each
polarization, all unknown after reset, and a schedule position, 0 after reset. ``tmg_slot`` high in
any cycle sets the position to 0. ``tmg_symbol`` high in cycle ``t`` while no issue is under way
starts one: the controller reads schedule entry ``p`` (the position, after any ``tmg_slot`` of the same
cycle) of both polarizations, reads those beams from both codebooks, and advances the position to
``(p + 1) mod 14``.

The eight beats leave in cycles ``t + 6`` to ``t + 13`` with ``cw_valid`` high and ``cw_addr`` equal to
the beat number ``b``. Beat ``b`` carries bits ``64b+63:64b`` of polarization 0's entry for ``b`` of
0 to 3, and bits ``64(b-4)+63:64(b-4)`` of polarization 1's entry for ``b`` of 4 to 7. A ``tmg_symbol``
in cycles ``t + 1`` to ``t + 13`` is ignored and does not move the position. ``cw_valid`` is low and
``cw_addr`` and ``cw_data`` are 0 outside the beats.

Codebook and schedule entries are written by their packets. Each codebook is a single-port SRAM, and
a write can meet the controller's read of the same SRAM. The read wins and the write waits, with
``chs_tready`` low for up to two cycles around the read. Seen from the ports, the issue started by a
``tmg_symbol`` in cycle ``t`` uses every codebook and schedule write whose payload beat was accepted in
cycle ``t`` or earlier, and none accepted later. A write to the entry being read therefore applies from
the next issue.

SRAM exercise
-------------

With the exercise bit set, every SRAM of the block (six a slice and the two codebooks) reads a
rotating address in every cycle that has no functional access, and the data is discarded. Functional
accesses always win, so the exercise has no effect at any port. It is the power-virus setting.

Reset
-----

``rst_n`` must be held low for at least 16 cycles. This covers the reset pipeline from the pin to the
slices (3 cycles) and the apply pipeline (8 to 10 cycles). Every clock gate is enabled during reset,
so that the synchronous reset reaches every register.

====================================  ===========================================================
port                                  during reset, and until the logic behind it has left reset
====================================  ===========================================================
sym_ready, chs_tready                 0, so no transfer is accepted
chain_valid, chain_first, chain_sel   0, with chain_data 0
cw_valid, cw_addr, cw_data            0
====================================  ===========================================================

Every port takes transfers again within 32 cycles after ``rst_n`` rises. The timing inputs have no
handshake, and ``tmg_symbol`` and ``tmg_slot`` are ignored in the first 3 cycles after ``rst_n`` rises.
After reset every group of every slice is invalid, with no pending precoder and no fresh record, the
registers hold their reset values, the schedule position is 0, and the contents of codebooks, schedules
and store SRAMs are unknown until written. The ingest discards up to the first ``chs_tlast`` and each
slice discards REs up to the first ``sym_first``, as above.

Slice ports
-----------

The slice (``hbf_slice``) is instantiated four times, as ``u_slice_0`` to ``u_slice_3``. Every slice
port is registered inside the slice.

==============  ===  =====  ===========================================================
port            dir  width  function
==============  ===  =====  ===========================================================
clk_core        in   1      clock
rst_n           in   1      reset from the top's reset pipeline
scan_en         in   1      scan shift enable
scan_in         in   16     scan chain inputs
scan_out        out  16     scan chain outputs
sym_valid       in   1      as at the top, one cycle later
sym_ready       out  1      one cycle ahead of the top port
sym_first       in   1
sym_slot        in   1
sym_data        in   80
chain_valid     out  1      as at the top, one cycle earlier
chain_first     out  1
chain_sel       out  1
chain_data      out  128
cfg_enable      in   1      slice enable
cfg_shift       in   4      output shift
cfg_exercise    in   1      exercise reads
st_req          in   1      store port beat or request offered
st_we           in   1      1 for a write burst, 0 for a read request
st_addr         in   8      ``[7]`` region (0 record, 1 precoder), ``[6:0]`` group
st_beat         in   5      beat number, 0 to 23
st_wdata        in   32     write beat, word bits ``32b+31:32b``
st_gnt          out  1      the slice can take a burst
st_rvalid       out  1      read beat
st_rdata        out  32     read data, word bits ``32b+31:32b`` of beat ``b``
==============  ===  =====  ===========================================================

The top registers each slice's west inputs once and each slice's east outputs once. ``sym_ready``
leaves the slice one cycle ahead of the port, so an RE accepted at the top port is always taken by the
slice two cycles later.

Store port
~~~~~~~~~~

The store port carries whole words as bursts of 24 beats of 32 bits, one burst at a time. A requester
starts a burst only in a cycle in which it sees ``st_gnt`` high, and after starting one it waits to see
``st_gnt`` low before it starts the next. The slice lowers ``st_gnt`` within three cycles of a burst's
first beat at its port, and holds it low for at least 24 cycles.

- A write burst is 24 beats in consecutive cycles with ``st_req`` and ``st_we`` high, the same
  ``st_addr``, and ``st_beat`` counting 0 to 23. The slice stages the beats and writes the word to its
  six SRAMs in one cycle after the last beat. A record goes to the record region. A precoder goes to
  the inactive bank and sets pending in the cycle it is written, which is the cycle that counts for the
  flip.
- A read request is one cycle with ``st_req`` high and ``st_we`` low. The slice returns the record, or
  for region 1 the active precoder, as 24 beats in consecutive cycles with ``st_rvalid`` high, in beat
  order, starting within 8 cycles of the request.

``st_gnt`` rises again once the staged word is written, or after the last read beat. The coefficient
fetch of the apply has priority over the store port at the SRAMs, and holds a staged write for at most
two cycles. Exercise reads never delay either.

Requests that meet
------------------

The table gives the outcome wherever two requests need the same address, SRAM, port or setting in
one cycle or in overlapping cycles. Where the order is left free, every order gives the same state at
the ports once both requests are done, and the bench checks only that state. Each test is a run of
the testbench, named by its plusarg (``+test=flip``).

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - case
     - outcome
     - test
   * - A stream beat offered while the ingest transfers a record or precoder to a slice
     - ``chs_tready`` stays low until the transfer is done, and the source holds the beat (see
       Channel stream).
     - ``ingest`` takes back-to-back loads no further apart than Channel stream allows, and
       ``backlog`` queues loads behind the QR engine's bursts on the same slice.
   * - A shift write and an honoured ``sym_first``
     - Each ``sym_first`` sees the old or the new value as Registers gives, and every RE uses exactly
       one setting.
     - ``config`` writes the shift at every cycle offset of an RE, once 8 cycles and once 7 cycles
       before a ``sym_first``, and each beat must match one setting.
   * - An enable write less than 8 cycles before an honoured ``sym_first``
     - The slice sees the old or the new enable.
     - No test. The bench keeps every enable write 8 or more cycles away from a ``sym_first``.
   * - An enable of 0 that reaches a slice in mid-symbol
     - The symbol finishes. The next honoured ``sym_first`` loads the enable, and its RE and, at
       ``COLUMNS = 4``, one more are discarded (see Layer symbols and chain samples).
     - ``config`` disables slices and enables them again at chosen cycle offsets of an RE.
   * - An honoured ``sym_first`` that loads an enable of 0 and carries ``sym_slot``
     - The slot starts, so every pending group flips, and the RE is discarded.
     - ``disable_slot`` disables two slices with ``sym_slot`` and one without while four groups are
       pending, and keeps the fourth slice enabled. After the enable, the first two must use the new
       precoders before any further slot start, and a load sent while they were disabled must wait
       for the next one. The other two slices keep the old precoders until that slot start.
   * - A ``sym_first`` with ``sym_slot`` away from RE 0
     - Both are ignored. No setting loads and no group flips.
     - ``config`` sends stray ``sym_first`` with ``sym_slot`` in mid-symbol and inside group 0, with
       a group pending across them that must flip only at the next slot start.
   * - A precoder write and the RE that starts a slot
     - The word is written whole. A write that completes before the RE arrives flips at this slot,
       a later one at the next. At the ports the bounds of Precoder banks and the flip apply, and
       between them either slot is allowed.
     - ``flip`` sends loads at every offset from 100 cycles before to 120 cycles after a slot start,
       half of them behind an earlier load of the same group still pending, and each group must hold
       one precoder for a whole slot.
   * - A group 0 precoder written after the slice has fetched group 0 for the next symbol and before
       the RE that starts the slot
     - It flips at this slot like any other group, and every RE of group 0 in the slot uses it.
     - ``prefetch`` sends group 0 loads from 140 to 30 cycles before the slot starts of every slice,
       most of them written after the fetch, and those due by the slot start must be in use from its
       first RE.
   * - Two precoders for one group before its flip
     - The second replaces the first.
     - ``flip`` as above, and ``store``, which loads group 10 in three slots in a row, the third
       time with the complement of the first into the same bank.
   * - The coefficient fetch and a store port access at the six SRAMs
     - The fetch wins, and the store port access waits within the times of Store port. A load still
       meets the bound of Precoder banks and the flip.
     - In ``flip``, ``sustained`` and ``backlog`` every load must be in use at the first slot start
       after its bound, and ``flip`` and ``sustained`` hold every symbol to the full rate.
   * - Bursts of the ingest and of the QR engine on one slice's store port
     - One whole burst at a time. The order is free, and the two requesters take turns when both
       wait.
     - ``backlog`` loads a slice while the engine reads its records and writes its precoders, and
       ``store`` sends a load and then a record for group 0 in one slot, whose transfer and read by
       the engine pass the store port after the load.
   * - A record written while the QR engine reads the record of the same group
     - The order is free. The engine reads the old or the new record, and the new record makes the
       group fresh again, so the group ends on the newest record's precoder.
     - ``overtake`` sends a second record for the group 36 cycles after the first.
   * - A record for a group whose job is running
     - The group becomes fresh again and is served after that job, so it ends on the newer record's
       precoder.
     - ``overtake`` sends second records from 36 to 456 cycles after the first, over the read, the
       job and the write-back of the first.
   * - A precoder load for a group whose record waits or whose job has not started to write its
       result
     - The fresh bit is cleared and the job is cancelled, so the group keeps the load.
     - ``overtake`` sends loads from 36 to 456 cycles after a record, ``qr`` a record followed at
       once by a load, and ``backlog`` records for every group and then loads in reverse order.
   * - A precoder load while the QR engine writes the result of the same group
     - The result is written first and the load after it, so the load replaces it.
     - ``overtake``, with the latest loads of its sweep.
   * - A record accepted after a precoder load for the same group
     - Its precoder replaces the load once the job is done.
     - ``qr`` sends a load and a record for the same group 400 cycles later.
   * - Records of several slices and groups waiting at once
     - They are served in the order that QR engine gives, whatever the state of the store ports.
     - ``backlog`` sends records for groups 60 to 65 and 0 to 11 after one for group 59, and the
       high groups must be done first. ``sustained`` keeps records of every group waiting.
       ``qr_turn`` sends records of two slices interleaved, and records of one slice behind loads
       on its store port while three others keep the engine busy, and every job must follow the
       turn over slices.
   * - A codebook write and the read of the same codebook by an issue
     - The read wins. The write waits with ``chs_tready`` low for up to two cycles. A payload
       accepted in cycle ``t`` or earlier is used by the issue of a ``tmg_symbol`` in cycle ``t``, a
       later one from the next issue.
     - ``beam`` has payloads accepted from 2 cycles before to 2 cycles after the pulse, to the beam
       that is read and to another, and fails a beat held more than two cycles.
   * - A schedule write and the read of the same entry by an issue
     - The same rule, with no wait. A write that reaches the schedule in the cycle of the read leaves
       that read with the old entry.
     - ``beam``, with the same sweep on the entry that is read and on another.
   * - ``tmg_symbol`` while an issue is under way
     - Ignored, and the position does not move.
     - ``beam`` sends pulses 3, 13 and 14 cycles after an accepted one, and ``random`` pulses closer
       together than an issue.
   * - ``tmg_slot`` in the cycle of a ``tmg_symbol``, or during an issue
     - With a ``tmg_symbol`` in the same cycle the position goes to 0 first, so that issue reads
       entry 0. During an issue the position goes to 0 for the next one, and the issue under way is
       not changed.
     - ``beam`` sends ``tmg_slot`` with a pulse and inside an issue.
   * - An exercise read and a functional access to one SRAM
     - The functional access wins, and the exercise has no effect at any port.
     - ``virus`` sets the exercise bit under full traffic, with every chain beat and codeword
       checked and every load held to its bound.
   * - ``rst_n`` low while a packet, a store transfer, a symbol or an issue is under way
     - Each is dropped, and after reset the ports start as in Reset.
     - ``reset`` resets in mid-packet, mid-symbol and mid-issue with a QR job running, and again
       during a record transfer.
