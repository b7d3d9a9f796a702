Slice sign-off 3
================

The whole sign-off run of the slice at commit 99290b1 with the supply vias over the SRAM pins cut
to one row (``make -C flow/hbf_slice finish placed views``, then ``signoff run
signoff/hbf_slice.toml -j 4 --record``, 32 minutes). The layout changed only in those vias, the
bench in its store, config, ingest and virus runs. A first start of this run was stopped, because a
second call of the flow had merged the GDS again and changed its hash under the run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 329 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  power        3 of 3 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hbf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 2
     - sign-off 3
   * - setup slack, SS (ps)
     - +17.5
     - +21.6
   * - hold slack, FF (ps)
     - +7.5
     - +8.0
   * - power on the virus run (mW)
     - 47.7
     - 58.2
   * - static IR drop
     - 0.133% (0.84 mV)
     - 0.162% (1.02 mV), limit 0.4%
   * - clock latency and skew, SS (ps)
     - 270 and 22
     - 275 and 21
   * - placed cells, utilization
     - 41,412, 64.8%
     - 41,701, 64.9%
   * - coverage, lines and branches
     - 
     - 99.3% and 98.3%
   * - mutants caught, all and control
     - 
     - 30 of 30 and 18 of 20

The virus run now draws 58.2 mW against 47.7 mW, from its new stimulus. Power and IR rest on the
SRAMs' stated power and on a run without cell delays. The IR maps of this run are
``ir_slice_vdd.png`` and ``ir_slice_vss.png`` (``make -C checks ir-maps``).

Two control mutants survive, which the bars allow. Hand-built copies of both pass every run. The
reset term of the store's burst buffer enable (hbf_store.sv, line 246) shows only after a burst of
fewer than 24 beats, which the slice's port rules forbid. Without the store hold term (line 111) a
precoder load that meets a slot-starting RE flips one slot earlier but whole, which the interface
specification allows; a test would need the specification to fix the slot of that case.
