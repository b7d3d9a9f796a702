Top drop: slice pins in pieces and a stronger top grid
=======================================================

Runs of commits 8c1919a to 0c57c49, on the rebuilt layouts of both levels (flow variants base and
grid2 of the top, which came out with the same DEF once the grid change was committed).

Cause
-----

In top sign-off 2 the drop analysis read 5.79% on VDD and 5.66% on VSS, while the project's
ir-slices check, which cuts the slices' M6 supply pins at the top's M7 strap pitch, read 2.10% and
1.93%. The analysis draws each pin shape's current from one node. The slice's abstract gave each of
its 25 pins a net as one shape 172 um long, so the whole pin's share of the slice's 92 mA ran along
0.288 um of M6 from one node, while in the layout the slice's own M5 straps tap the pin every 2.7 um.

The slice's abstract now describes each M6 supply stripe as abutting pieces no longer than 10.8 um,
over exactly the same metal (16 pieces of 10.76 um a stripe, 800 in all). The layout and GDS of the
slice are unchanged. On the rebuilt top, in the sign-off run's own current files (variant grid2),
every piece takes one M6-M7 via array:

=======  ==========================  ========  ================  ==================
rail     slice                       arrays    current (mA)      per array (mA)
=======  ==========================  ========  ================  ==================
VDD      u_slice_0 to u_slice_3      400 each  92.4 to 92.5      0.23 mean, 2.4 most
VSS      u_slice_0 to u_slice_3      400 each  92.3 to 92.4      0.23 mean, 1.6 most
=======  ==========================  ========  ================  ==================

With the pieces, sign-off and ir-slices agree on the same layout and power: 1.358% against 1.355%
on VDD and 1.079% against 1.077% on VSS, at the same cells. The sign-off figure no longer needs a
stand-in, so the 'tool:' row and the ir_slices row are removed from the pending list.

Real miss at the east corners
-----------------------------

With the pieces, the top still read 2.095% on VDD at the output buffers of the east edge's southern
corner (output1026 at 473.9, 13.0 um) and 1.931% on VSS at the northern one. Both corners are about
60 um from the nearest bump of their rail, since the checkerboard puts the other rail's bump there.
The ir-slices analysis was run again with the resistance of some layers cut to 1%, to see where the
drop lies:

========================================  ================  ==========================
layers made ideal                         VDD drop          worst point
========================================  ================  ==========================
none                                      2.095%            output1026 (473.9, 13.0)
M9                                        0.839%            clock buffer (377.4, 5.9)
M8 and M9                                 0.698%            output1168 (473.9, 283.5)
M7 to M9                                  0.646%            output1168 (473.9, 283.5)
M5 and M6 with their vias                 1.189%            output1026 (473.9, 13.0)
========================================  ================  ==========================

So the current's path along the M9 straps from the bump rows to the corners held most of the drop,
and the top's thin M5 straps (0.12 um every 5.4 um) in the 6 um of rows beside the east edge held
most of the rest, since the output buffers there draw along the rails to the next strap.

Fix, with the bump map unchanged (a 50 um checkerboard, 30 bumps a rail):

- Three M9 straps of 1.8 um per rail under each 20 um landing, 2.1 um apart, in place of two of
  1.6 um (5.4 um of M9 a rail per column, against 3.2). The grid generator drops, without a
  message, a strap that stands 2 um or less from its neighbour, whatever the width: straps of 2.0 um
  1.04 um apart, 1.76 um 1.8 um apart and 2.0 um 2.0 um apart all lost every second strap, and the
  bump check found the missing ones (270 feed points off their straps). Each bump now feeds its
  straps at nine points.
- The top's M5 straps take the slice's width and pitch, 0.216 um every 2.7 um.

================  ===================  ===================
figure            before (base)        after (grid2)
================  ===================  ===================
ir-slices VDD     2.095%, 13.20 mV     1.355%, 8.54 mV
ir-slices VSS     1.931%, 12.17 mV     1.077%, 6.79 mV
sign-off VDD      not run              1.358%, 8.56 mV
sign-off VSS      not run              1.079%, 6.80 mV
virus power       269.3 mW             269.8 mW
================  ===================  ===================

The worst VDD point is still the east edge's southern corner (rebuffer2359 at 473.85, 9.72 um),
and the worst VSS point is now a buffer in the south ring (load_slew20650 at 325.7, 5.7 um). Both
rails are inside the 1.8% that leaves room for an ECO.

The sign-off runs of this record (--only power,ir) took the slice's power as 58.18 mW, the figure
of its whole run, from a scratch configuration, since the slice's run had not yet ended. The
routed top's flow timing at SS then missed setup by 23.0 ps on the channel stream's valid input
into the ingest clock gate's enable, which the grid change moved; that path is taken up with the
clock structure.
