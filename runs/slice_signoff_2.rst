Slice sign-off 2
================

The whole sign-off run of the slice after the fixes of sign-off 1, on the slice rebuilt from commit
873ffff (``make -C flow/hbf_slice FLOW_VARIANT=r3 finish placed views``, then
``signoff run signoff/hbf_slice.toml -D flow=r3 -j 6 --record``, 20 minutes). The run between the two
(r2, on commit edd97f4) had failed only the RTL comparison, on the apply columns' ``product`` array,
for the same naming reason as ``half``, and that array was made one-dimensional too.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hbf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1
     - sign-off 2
   * - setup slack (ps)
     - +19.4
     - +17.5
   * - hold slack (ps)
     - +9.9
     - +7.5
   * - power on the virus run (mW)
     - not reached
     - 47.7
   * - static IR drop
     - not reached
     - 0.133% (0.84 mV), limit 0.4%
   * - clock latency and skew (ps)
     - 
     - 270 and 22
   * - placed cells, utilization
     - 
     - 41,412, 64.8%

Power and IR rest on the SRAMs' stated power (2.5 mW each) and on a run without cell delays, so
glitch power is left out, as sign-off notes. Mutant survivors of this draw, which the bars allow,
are the store's alternate-copy load gate and two reset gates behind the SRAM wrappers.
