Runs
====

One row per run that decided something. Setup slack is at SS 0.63 V 100 C with 5% OCV and 24 ps
setup uncertainty, hold at FF with 8 ps. Area is the standard-cell area without taps and fill.
Figures of a flow run come from the flow's own reports, figures of a sign-off run from its report.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - slice trial
     - hbf_slice
     - 5bbc3ff
     - detailed route
     - +13.8
     - 0
     - +9.8
     - 0
     - 0
     - 6,184
   * - top trial
     - hbf_top
     - 5bbc3ff
     - global route
     - +27.6
     - 0
     - not timed
     - 0
     - not routed
     - 8,055
   * - slice sign-off 1
     - hbf_slice
     - 62f5055
     - sign-off, whole run
     - +19.4
     - 0
     - +9.9
     - 0
     - 0
     - 6,184

   * - slice sign-off 2
     - hbf_slice
     - 873ffff
     - sign-off, whole run, SIGNOFF PASS
     - +17.5
     - 0
     - +7.5
     - 0
     - 0
     - 6,131
   * - slice sign-off 3
     - hbf_slice
     - 99290b1
     - sign-off, whole run, SIGNOFF PASS
     - +21.6
     - 0
     - +8.0
     - 0
     - 0
     - 6,158
   * - top sign-off 1
     - hbf_top
     - fd3b693
     - sign-off, whole run
     - -4.4
     - -36.8
     - +6.8
     - 0
     - 4,315 (M4.W.3)
     - not read
   * - top sign-off 2
     - hbf_top
     - 90b9063
     - sign-off, whole run, failed ir only
     - +6.6
     - 0
     - +0.4
     - 0
     - 0
     - 6,893
   * - top grid2
     - hbf_top
     - 0c57c49
     - sign-off, power and ir only
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
   * - top trunk5
     - hbf_top
     - ff0c2e2 and the clock scripts of 578d42b
     - sign-off, slack and clocks only
     - +9.5
     - 0
     - +6.3
     - 0
     - 0
     - not read
   * - top trunk, final grid
     - hbf_top
     - 8d4c839
     - sign-off, slack, clocks and routing only
     - +9.8
     - 0
     - +5.5
     - 0
     - 0
     - not read
   * - slice sign-off 4
     - hbf_slice
     - 8beee63
     - sign-off, whole run with --release, SIGNOFF PASS
     - +21.6
     - 0
     - +8.0
     - 0
     - 0
     - 6,158
   * - top sign-off 3
     - hbf_top
     - 7d11e9e
     - sign-off, whole run, SIGNOFF PASS
     - +9.8
     - 0
     - +5.5
     - 0
     - 0
     - 7,008
   * - release attempt 1, top
     - hbf_top
     - f5c6f89
     - sign-off --release from a clean clone, stopped after ir failed (5.21% VDD, 5.36% VSS: slice supply pins whole)
     - +9.8
     - 0
     - +5.5
     - 0
     - not run
     - 7,008
   * - release 1.0, slice
     - hbf_slice
     - 4ec5663
     - sign-off --release from a clean clone, SIGNOFF PASS
     - +21.6
     - 0
     - +8.0
     - 0
     - 0
     - 6,158
   * - release 1.0, top
     - hbf_top
     - 4ec5663
     - sign-off --release from a clean clone, SIGNOFF PASS
     - +9.8
     - 0
     - +5.5
     - 0
     - 0
     - 7,008
   * - top ECO, ingest gate in LVT
     - hbf_top
     - b596852
     - sign-off --only of 14 checks (equiv, slack, corners, clocks, gatesim, lvs, power, ir and more), all pass
     - +25.3
     - 0
     - +6.4
     - 0
     - not run
     - 7,008
   * - release 1.1, slice
     - hbf_slice
     - b596852
     - sign-off --release from a clean clone, SIGNOFF PASS
     - +21.6
     - 0
     - +8.0
     - 0
     - 0
     - 6,158
   * - release 1.1, top
     - hbf_top
     - b596852
     - sign-off --release from a clean clone, SIGNOFF PASS
     - +25.3
     - 0
     - +6.4
     - 0
     - 0
     - 7,008
   * - rounding ECO, first cones
     - hbf_slice
     - not committed (the first RTL patch)
     - ECO stage to the final report (flow figures)
     - -378.4
     - not read
     - not read
     - 0
     - 0
     - not read
   * - rounding ECO, final stage
     - hbf_slice
     - 814f917
     - ECO stage to the final report (flow figures)
     - -2.8
     - -2.8
     - not read
     - 0
     - 0
     - 6,230
   * - rounding ECO, slice sign-off before the threshold swaps
     - hbf_slice
     - 814f917
     - sign-off, plain run with --record, SIGNOFF PASS (the top then failed min_period)
     - +9.8
     - 0
     - +8.2
     - 0
     - 0
     - 6,230
   * - rounding ECO, threshold swaps on the extracted routes
     - hbf_slice
     - 37cf883
     - ECO stage to the final report (flow figures)
     - +6.6
     - 0
     - not read
     - 0
     - 0
     - 6,230
   * - rounding ECO, slice sign-off
     - hbf_slice
     - 462c2ad
     - sign-off, plain run with --record, SIGNOFF PASS
     - +19.2
     - 0
     - +8.2
     - 0
     - 0
     - 6,230
   * - rounding ECO, top sign-off
     - hbf_top
     - 462c2ad
     - sign-off, plain run with --record, SIGNOFF FAIL: 28 passed, frozen could not run (start equals final), goals without figures
     - +25.3
     - 0
     - +6.4
     - 0
     - 0
     - 7,008
   * - rounding ECO with barred cells, slice (working build)
     - hbf_slice
     - 2f6c2eb
     - ECO stage, then sign-off's frozen, goals, slack and placement checks (PARTIAL, frozen listed anew and passed on a second run)
     - +16.4
     - 0
     - +7.6
     - 0
     - 0
     - 6,232
   * - release 1.2 candidate, slice, clean clone
     - hbf_slice
     - 7d59f27
     - sign-off with --release, SIGNOFF PASS
     - +16.4
     - 0
     - +7.6
     - 0
     - 0
     - 6,232
   * - release 1.2 candidate, top, clean clone
     - hbf_top
     - 7d59f27
     - sign-off with --release, SIGNOFF FAIL: 28 passed, frozen and the size goals failed (tool: rows)
     - +25.3
     - 0
     - +6.4
     - 0
     - 0
     - 7,008
   * - release 1.2, slice, clean clone
     - hbf_slice
     - 8f01456
     - sign-off with --release, SIGNOFF PASS (30 passed, lock included)
     - +16.4
     - 0
     - +7.6
     - 0
     - 0
     - 6,232
   * - release 1.2, top, clean clone
     - hbf_top
     - 8f01456
     - sign-off with --release, SIGNOFF PASS (31 passed, frozen and the size goals included)
     - +25.3
     - 0
     - +6.4
     - 0
     - 0
     - 7,008
   * - repaired RTL, both flows, working build
     - both
     - 73324e7
     - detailed route (flow reports)
     - slice +12.9, top +11.4
     - 0
     - slice +2.1, top +2.9
     - 0
     - 0
     - not read
   * - release 2.0 candidate, slice, working build
     - hbf_slice
     - 73324e7 (RTL), run at 2f7b7e7
     - sign-off, whole run with --record, SIGNOFF PASS (28 passed)
     - +18.7
     - 0
     - +0.6
     - 0
     - 0
     - 6,158
   * - release 2.0 candidate, top, working build
     - hbf_top
     - 73324e7 (RTL), run at e3d5a32
     - sign-off, whole run with --record, SIGNOFF PASS (29 passed)
     - +7.1
     - 0
     - +3.8
     - 0
     - 0
     - 7,066
   * - release 2.0, slice, clean clone
     - hbf_slice
     - 6e28c35
     - sign-off with --release, SIGNOFF PASS (29 passed, lock and record included)
     - +18.7
     - 0
     - +0.6
     - 0
     - 0
     - 6,158
   * - release 2.0, top, clean clone
     - hbf_top
     - 6e28c35
     - sign-off with --release, SIGNOFF PASS (30 passed, lock, levels and record included)
     - +7.1
     - 0
     - +3.8
     - 0
     - 0
     - 7,066
   * - route repair, slice, trial (the flow's own hold repair)
     - hbf_slice
     - first, uncommitted route_repair.tcl on ca688ac
     - sign-off, slack only
     - +18.7
     - 0
     - +12.3
     - 0
     - 0
     - n/a
   * - route repair, top, trial (the flow's own hold repair, LVT gate)
     - hbf_top
     - first, uncommitted route_repair.tcl on ca688ac
     - sign-off, slack only, FAIL
     - -1.4
     - n/a
     - +12.1
     - 0
     - 0
     - n/a
   * - route repair, top, trial (one buffer a pin, LVT gate)
     - hbf_top
     - route_repair.tcl of 87f1110 on ca688ac, LVT gate
     - sign-off, slack only
     - +4.7
     - 0
     - +10.1
     - 0
     - 0
     - n/a
   * - route repair, top, trial (one buffer a pin, SLVT gate)
     - hbf_top
     - route_repair.tcl of 87f1110 on ca688ac, same top
     - sign-off, slack only
     - +11.6
     - 0
     - +10.1
     - 0
     - 0
     - n/a
   * - route repair, slice, working build
     - hbf_slice
     - 87f1110
     - sign-off, whole run with --record, SIGNOFF PASS (28 passed)
     - +18.7
     - 0
     - +10.4
     - 0
     - 0
     - 6,158
   * - route repair, top, working build
     - hbf_top
     - 87f1110
     - sign-off, whole run with --record, SIGNOFF PASS (29 passed)
     - +14.5
     - 0
     - +8.0
     - 0
     - 0
     - 6,937

Records
-------

- `Slice trial <slice_trial.rst>`_
- `Top trial <top_trial.rst>`_
- `Slice sign-off 1 <slice_signoff_1.rst>`_
- `Slice sign-off 2 <slice_signoff_2.rst>`_
- `Top sign-off 1 <top_signoff_1.rst>`_
- `Slice sign-off 3 <slice_signoff_3.rst>`_
- `Top sign-off 2 <top_signoff_2.rst>`_
- `Top drop: slice pins in pieces and a stronger top grid <top_ir_grid.rst>`_
- `Top clock: trunk, taps and their balance <top_clock_trunk.rst>`_
- `Slice sign-off 4 <slice_signoff_4.rst>`_
- `Top sign-off 3 <top_signoff_3.rst>`_
- `Release 1.0: the whole sign-off from a clean clone <release_1.rst>`_
- `Top ECO: the ingest clock gate in LVT <top_eco.rst>`_
- `Release 1.1: the top with its ECO, from a clean clone <release_1_1.rst>`_
- `Rounding ECO: chain samples rounded half to even <eco_round_half_even.rst>`_
- `Release 1.2 candidate: the rounding ECO from a clean clone <release_1_2.rst>`_
- `Release 1.2: the rounding ECO signed off from a clean clone <release_1_2_signoff.rst>`_
- `Release 2.0 candidate: the repaired RTL laid out again <release_2_candidate.rst>`_
- `Release 2.0: the repaired RTL signed off from a clean clone <release_2.rst>`_
- `Route repair: hold and setup on the routed wires <route_repair.rst>`_
