Top trial
=========

The first placement of the top with its four slices as hardened blocks, to judge the floorplan.
The netlist was the real top RTL, synthesized with the slices as black boxes. The slices were
represented by their placed LEF and by a stand-in timing view (65 ps clock-to-output, 30 ps setup,
no internal clock latency), so every path into or out of a slice is an estimate.

Synthesis gave 44,376 cells with 9,616 registers. The die is 470.0 x 293.8 um (1.6:1), with a
108.7 um spine, an 8 um ring and 12 um channels. Placement took 61 s with 4 threads.

Placed setup WNS was +27.6 ps with TNS 0. The worst paths lie inside the QR engine. Interface
paths had +93 ps (symbols in), +55 ps (samples out), +59 ps (channel stream) and +88 ps
(codewords out). Global routing showed no overflow on any layer. The worst corridors against the
tracks left after the routing margin:

.. list-table::
   :header-rows: 1

   * - corridor
     - M2
     - M4
     - M6
   * - west channel
     - 78 / 156
     - 80 / 200
     - 50 / 150
   * - south ring, east
     - 79 / 103
     - 91 / 133
     - 63 / 100
   * - north ring, east
     - 80 / 104
     - 86 / 133
     - 56 / 100

The run showed one fault of the plan. Its 9,616 top flops in the planned 8 top chains would be
1,202 flops a chain, against the plan's limit of about 700. The top's flops are therefore stitched
into 72 segments, 64 of them ahead of a slice chain and 8 on their own, so that the 72 scan ports
stay as planned.
