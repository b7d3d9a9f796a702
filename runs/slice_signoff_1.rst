Slice sign-off 1
================

The first whole sign-off run of the slice, ``signoff run signoff/hbf_slice.toml -j 4``, on the
routed slice trial (29 minutes). 22 checks passed, among them slack in both modes at both corners
(setup +19.4 ps, hold +9.9 ps), equiv, structure, crossings, clocks, electrical, placement, grid,
drc, lvs, coverage and mutants. Six failed:

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed
           fail final/test=sustained: fails from seed1, seed2, seed3, ones: ... outputs not zero 4 cycles into reset
   ERROR power        the workload test=virus fails on the final netlist: ... outputs not zero 4 cycles into reset
   FAIL  rtl          128 of 4449 registers' next states differ from the RTL: u_ctrl.chain_data[0] ...
           note: 1792 registers of the RTL have no partner: g_column[3].u_column.half[1][46] ...
   FAIL  sdc          no [[timing.port]] gives input_ns (the SDC has [0, 0.448] ns ...)
   ERROR record       runs/signoff.csv has no row for hbf_slice

Causes and fixes:

- The bench held ``scan_out`` to 0 during reset. Once the chains are stitched, ``scan_out`` follows
  the last register of its chain, which need not be reset, so every netlist run failed in its fifth
  cycle, and power and ir with it. The specification now says that ``scan_out`` has no defined
  value in the functional mode, and the bench no longer checks it.
- The RTL check matched no register of the apply columns' ``half`` array (two unpacked dimensions
  of 24-bit sums), whose bits the netlist names ``half[0][0][0]`` and the RTL reader
  ``half[1][46]``. The next states of the output registers behind them then differed. The array now
  has one unpacked dimension.
- The slice's port budgets were in the SDC but not in its sign-off configuration, which now lists
  them by interface.
- The record check needs a recorded run, which follows once the other checks pass.

IR drop was not reached in this run, since it needs the workload's activity.
