Top sign-off 1
==============

The first whole sign-off run of the top, ``signoff run signoff/hbf_top.toml -j 4`` (69 minutes), on
the top routed at commit fd3b693 with the slices of the slice trial. 22 checks passed, among them
bench, gatesim, coverage, power, ir (with the 180 bump feed points as sources), routing, lvs, sdc,
constrained and crossings. Eight failed:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.004368 ns, sym_data[20] to west_data[20]$_DFF_P_/D; 17 of 16249 endpoints miss
   FAIL  clocks       slew/func/TT: 80.987 ps (at most 60), u_beam.u_codebook_1.exercise_addr[0]$_SDFFE_PP0P_/CLK; 8 of 7559 pins over
   FAIL  drc          rule/M4.W.3: 4315 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  equiv        macros: 64 of 1154 macro inputs differ from the synthesised netlist: u_slice_3/scan_in[0] ...
   FAIL  rtl          the same 64 pins, and 110 registers undecided behind them
   FAIL  mutants      control: 65 % (at least 70), 13 of 20 caught
   FAIL  levels       hbf_slice: build/signoff/hbf_slice/report.json says FAIL, but changed since
   ERROR record       runs/signoff.csv has no row for hbf_top

Diagnosis:

- The setup misses sit on the west symbol inputs, where hold repair at the fast corner left +66 ps of
  hold slack on paths that then miss setup at the slow corner by up to 4.4 ps.
- The codebook SRAMs' clock pins were hung on the nearest register leaf after the tree was built,
  which overloaded that leaf and slowed the clock edge of its own eight registers.
- The scan segments that run ahead of the slice chains drive the slices' ``scan_in`` pins from top
  flops, which the RTL ties to the ports. These pins carry nothing with ``scan_en`` at 0, so they
  are listed as inserted.
- The control mutants that survive are in the arbiters, the QR engine's fresh bits and group
  search, and the store's burst gate, and need stronger bench runs.
- The level check needs the slice's own run to pass on the same RTL, which slice sign-off 2 gives.

IR drop, read from the bumps as planned, passed at the top. Its figure and those of the fixes are
recorded in the next top run.
