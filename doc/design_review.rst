Gopalganj-HBF design review
===========================

The plan of Gopalganj-HBF was reviewed against the Gopalganj-HBF block implementation specification
by working concrete cases through it and recomputing its budgets. Each row below is a fault that was
shown by such a case. Rows DR1 to DR13 come from that review, rows R1 to R4 from a second reading
of the plan once the interface specification (Gopalganj-HBF interface) was written, and rows R5 and
R6 from faults of the RTL found after release 1.2. Where a fix
changed afterwards, the row gives the fix as built.

Bench runs are named by their plusarg (``+test=flip``), flow runs in italics. A row stays open until
every run it names has passed. The status was set from the bench runs at commit 23d6167, the top
global route and clock tree of the top flow, and the whole sign-off runs of both levels in the run
table, DR4 from the project's clock-tree and flat-timing checks on the layout of top sign-off 3. The
``COLUMNS = 2`` case of DR8 now runs in ``make -C checks columns-2`` (``sustained`` gives an apply
latency of 10 cycles there). R5 and R6 were set from the runs of ``make -C checks columns-2`` and
``make -C checks interface`` on the repaired RTL (record Release 2.0 candidate).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 14 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Back-to-back symbols at C = 4. Group 0 of a slot's first symbol is fetched during the last
       group of the previous symbol, before the RE with ``sym_slot`` flips the banks, so its 48 REs
       run on the old precoder in every slot and slice. Fetching again costs 2 cycles, which breaks
       the apply latency or the symbol rate.
     - high
     - When group 0 is pending it is fetched from both banks, into the next-group set and an
       alternate copy, and ``sym_slot`` on the first RE selects the copy. R1 later removed the
       frozen flip set of the first fix.
     - ``+test=flip``, ``+test=sustained``
     - closed
   * - DR2
     - A precoder burst in flight when the flip lands. With the bank chosen per beat the active word
       is torn. With the bank latched and pending set again, the next slot flips back to a precoder
       two slots old. Over the block this hits about 30 to 40 group-slots a second.
     - high
     - Bursts are staged and written whole in one cycle to the inactive bank, which sets pending. A
       write that completes before the slot-starting RE arrives flips at that slot, a later one at
       the next.
     - ``+test=flip``
     - closed
   * - DR3
     - A 526-wire store port per slice, routed east-west to the spine in the 12 um channels. With the
       crossing buses a channel needs 1,234 to 1,394 nets against 770 tracks (about 560 after the
       router's layer adjustment), so the top cannot route.
     - high
     - The store port is 32 bits wide (24 beats a word, 3.1% duty, QR transfers overlapping its
       compute). The crossing buses run in the ring of their row. A channel then carries 244 nets.
     - *top global route*, *slice placement*
     - closed
   * - DR4
     - Top port registers near the clock root, balanced by delay cells against slices behind 570 um
       of trunk. They match at the slow corner and are about 64 ps apart at the fast corner, because
       delay cells speed up twice as much as wire, against a 40.7 ps window at sign-off.
     - high
     - Every top port register is clocked from taps after the split with matched wire, within 30 ps
       of their mean at both corners.
     - *top clock tree*
     - closed: the trunk runs from the south-west pin along the south ring and up the spine, and
       splits along both channels to the four slice clock pins. The top's registers hang on six taps
       after the split, each delayed with buffers of all three threshold voltages to meet the slices'
       registers at SS and FF alike. On the flat routed block the 1,745 port registers lie within
       17.4 ps (SS) and 13.0 ps (FF) of the whole block's mean, flat timing passes in both modes at
       both corners (hold +1.5 ps at FF), and sign-off's clocks check passes (top sign-off 3)
   * - DR5
     - ``scan_en`` held at 1 in the shift mode. A clock gate whose SE is constant 1 passes no rising
       edge in the timer, so gated registers get no shift hold repair, and a location-stitched hop
       between gate domains at 60 ps skew misses hold by about 28 ps at the fast corner. A constant
       in both modes also leaves the inserted enable untimed.
     - high
     - In the shift mode ``scan_en`` is a port with the shift budget. Only the functional mode holds
       it at 0.
     - *signoff timing, shift mode, fast corner*
     - closed
   * - DR6
     - A synchronous reset never reaches flops behind a closed clock gate. From an all-X start the
       gate enable is X, so ``chs_tready`` and ``cw_valid`` stay X after any length of reset. From a
       random start the ingest beat counter keeps its value and misparses the first packet.
     - high
     - Every clock gate is enabled during reset. The minimum reset length is 16 cycles, which covers
       the reset and apply pipelines.
     - ``+test=reset``
     - closed
   * - DR7
     - The kit's SRAM models OR each write into the old word, drive X while not enabled and wipe the
       array on an unknown address. A precoder rewritten two slots later reads back as the OR of both,
       so every run over several slots fails.
     - high
     - The project simulates both SRAMs with its own behavioural models under the macros' names.
       Every SRAM address and write-enable source is reset.
     - ``+test=store``, ``+test=flip``
     - closed
   * - DR8
     - At C = 2 the later beats of an RE add 3 cycles, not 1, so the apply latency is 11 against 10.
     - medium
     - Sum, round and saturate share one stage at every C, which gives 8 cycles at C = 4 and 10 at
       C = 2.
     - ``+test=sustained``, also on a copy built with ``COLUMNS = 2``
     - closed
   * - DR9
     - A codebook or schedule write and the read started by ``tmg_symbol`` need the same single-port
       SRAM in one cycle, and the plan gave no winner, wait or data.
     - medium
     - The read wins and ingest holds its beat with ``chs_tready`` low. A codeword burst started in
       cycle ``t`` uses every write accepted up to cycle ``t`` and none later.
     - ``+test=beam``
     - closed
   * - DR10
     - A ``cfg_shift`` change between the phases of an RE gives chains 0 to 3 and 4 to 7 different
       shifts. An enable or a reset release in mid-symbol counts the next RE as RE 0 and offsets
       every later group.
     - medium
     - Enable and shift are shadowed and load with an honoured ``sym_first``. A disable lets the
       symbol finish. After reset or an enable the slice discards REs up to one with ``sym_first``.
     - ``+test=config``, ``+test=reset``
     - closed
   * - DR11
     - A missing ``tmg_slot`` drives the 14-entry schedule index to 14, an unknown codebook address,
       which the kit model answers by wiping the codebook.
     - low
     - The schedule position wraps at 14.
     - ``+test=beam``
     - closed
   * - DR12
     - ``tmg_symbol`` pulses fewer than 8 cycles apart overlap the 8 codeword beats.
     - low
     - A ``tmg_symbol`` while a burst is going out is ignored and does not move the position.
     - ``+test=beam``
     - closed
   * - DR13
     - A zero or near-zero channel column asks for the reciprocal square root of zero, for which the
       plan gave no result.
     - low
     - A column norm below 256 ends the job with an all-zero precoder, bit-exact in the model.
     - ``+test=qr``
     - closed
   * - R1
     - With the flip set frozen at the group 0 fetch, a burst in flight then or started later leaves
       its group out. A group whose precoder is written late in every slot, as happens when its
       records arrive at a fixed offset, is left out every time and never flips.
     - high
     - No frozen set. Every pending group flips at the slot start, and a late write to group 0
       updates its alternate copy.
     - ``+test=flip``
     - closed
   * - R2
     - ``W = Q R^-H`` gives ``H^H W = I``, but a downlink precoder from uplink records needs
       ``H^T W`` to be a real multiple of the identity. With complex channels the layers leak into
       each other. Real test channels hide it.
     - high
     - ``W = conj(Q R^-H)``. The bench checks ``H^T W`` with complex channels, and the model is
       bit-exact to the interface specification.
     - ``+test=qr``
     - closed
   * - R3
     - A record waiting in the QR queue, or a job running on it, finished after a precoder load for
       the same group and overwrote the loaded precoder with an older one.
     - medium
     - A precoder load clears the group's fresh bit and cancels its job if the result has not started
       to be written, so only a record received after the load replaces it.
     - ``+test=qr``
     - closed
   * - R4
     - After a reset in mid-packet, the rest of that packet's payload reached the parser as if it
       were a header, and a payload beat could pass as a valid packet.
     - medium
     - After reset the ingest discards every beat up to and including the first ``chs_tlast``.
     - ``+test=ingest``, ``+test=reset``
     - closed
   * - R5
     - A ``COLUMNS = 2`` build fed 1,584-RE symbols of a 200 MHz carrier. The symbol was 66 groups
       at every ``COLUMNS``, so only every other ``sym_first`` was honoured, and every second
       symbol ran as groups 33 to 65 of the one before, with no ``chain_first``, shadow load or slot
       start.
     - high
     - ``GROUPS`` follows ``COLUMNS`` (33 at 2), and with it the symbol length, the ingest's index
       check, the QR engine's fresh bits and search and the store's regions. The ``COLUMNS = 4``
       netlists do not change.
     - ``symbol_start`` and the other runs of ``make -C checks columns-2``
     - closed
   * - R6
     - Records of slices 0 and 2 sent interleaved were served 0, 0, 2, 2, and a slice whose store
       port the ingest kept busy waited behind many jobs of other slices. The pick took the first
       slice in turn whose grant was on offer in that cycle.
     - medium
     - The turn is a register that holds the next slice with a fresh record, and the read waits for
       that slice's grant.
     - ``qr_turn`` (interface runs of the own checks)
     - closed
