Slice trial
===========

The first full-size run of the slice, from synthesis to detailed routing, with
``make -C flow/hbf_slice finish placed views`` (8 threads, 2 minutes, 1.4 GB at most).

Synthesis gave 36,591 cells with 6,241 registers, 9 clock gates and 6 SRAMs, 5,203 um2 of cells.
This is about half of the plan's 70,000, so the outline was derived again from the measured area:
a die of 174.3 x 134.2 um at 1.3:1 and 62.7% utilization after the floorplan and scan swap.

.. list-table::
   :header-rows: 1

   * - stage
     - cells without taps
     - setup WNS (ps)
     - hold (ps)
   * - floorplan
     - 36,538
     - 
     - 
   * - placement
     - 39,002
     - +22.6
     - 
   * - clock tree
     - 41,400
     - +16.0
     - +10.0
   * - detailed route
     - 41,998
     - +13.8
     - +9.8

The worst placed path is the sum stage of an apply column, from
``g_column[1].u_column.product[1][1][0]`` to ``half``, a four-product signed add. The multiply
stage follows at +24.7 ps.

With the column bands still in force at the clock tree, leaf clock buffers were kept out of the
bands and the clock-pin slew reached 89.6 ps at SS, with 77 ps of skew and up to 395 ps of
latency. The bands are therefore released before the tree is built, and the tree then gave
286 to 294 ps of latency, 8 ps of skew and 29 ps of clock-pin slew at the typical corner.

Stitching the 16 chains (390 flops each) by location within each clock-gate branch cut the hold
buffers after the tree from 3,256 to about 2,000. The router left no DRC violation.

Not checked in this run: IR drop (a rough run at a default activity of 0.2 and 161 mW read 0.62%
against the slice's 0.4%), equivalence and scan shift.
