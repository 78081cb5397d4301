12-line part: trial synthesis and floorplan
===========================================

These runs took the 12-line part ``dmt_encoder_l12`` from its first
synthesis to the outline set at its RTL freeze, with ``make PART=dmt_encoder_l12
place`` in build folders of their own (8 threads). Each was judged at
placement, with the clocks, OCV, uncertainty, scan flops and clock gates in,
and with the layout picture and the global-route congestion map read.

Cell count
----------

The trial synthesis of the 12-line RTL gave 21,624 standard cells, and the
frozen RTL 19,812 (26,811 for the 16-line part of release 1.2), macros not
counted. At placement the frozen
netlist has 22,129 cells of 399,135 um2. Scaled from the 16-line part's
32,475 placed cells by the placed count, the routed part should come to
about 26,000 cells, a little above the plan's "about 25,000". The signed-off
layout has 24,367 (run 35), so the plan's estimate stands.

What the tools said
-------------------

The first trial, on a core of 1,560 x 1,040 um with the column at 0.3 of
the width and a 150 um north band, stopped in the spare step::

    Spares: farthest logic cell 358 um from its nearest cluster (g_lane\[2\].u_lane.u_scale_x.rounded\[10\]$_DFF_P__2592)
    Error: global_place.tcl, 78 spares: ... lies farther than 233 um from every cluster

Diagnosis and fixes
-------------------

* The three-bank column was planned from the north edge down and ended 184
  um above the core's south edge. The placer filled the pocket under bank
  2, which no spare region covers and whose cells have no pin access to
  the bank above them. The north band now takes the rest of the height, so
  that the column stands on the core's south edge.
* The spare regions now hold every placeable site, the channel mouths
  included, and the reach is checked again after detailed placement. A
  buffer that global placement had left over the order table failed the
  first check; buffers over a macro or a hard blockage are judged after
  legalization.
* In the second trial (core 1,484.6 x 990.4 um, column at 0.27, 275 um
  band) the west side was filled to 44% and the east side to 31%, with the
  south-east corner empty in the picture. The column moved to 0.32.
* The worst setup path of the second trial was bank 2's read, 0.544 ns,
  with the capture registers at the channel's east end. They are now set
  down beside their read-data pins after global placement
  (``flow/capture_place.tcl``).

Results
-------

=============================  ==================  ====================  ==================
Figure                         Trial 2             Freeze (trial 3)
=============================  ==================  ====================  ==================
Core (um)                      1,484.6 x 990.4     1,434.24 x 956.34
Column, north band, lower      0.27, 275, 80 um    0.32, 245.6, 82.3 um
channel
Utilization at placement       50.2%               53.8%
Setup WNS, slow, placed        +0.544 ns           +0.208 ns
Worst bank read, placed        +0.544 ns           +1.060 ns
Hold WNS, fast, placed         -0.277 ns           -0.292 ns (before
                                                   the clock tree)
Cells west / east of column    44% / 31% full      45% / 38% full
Global route usage, overflow   19.3%, 0            Metal2 44.1%,
                                                   Metal3 42.9%, 0
=============================  ==================  ====================  ==================

The worst setup path of the freeze placement runs from the control
registers into lane 1's payload word count, +0.208 ns, within the 5% of the
period (0.357 ns) that a placement is judged by. The congestion map
(``make place-congestion``) shows no cell over the reserve and the densest
cells around the column's east end and over bank 0's back.

The frozen netlist's placement was routed once without a repair
(``make PART=dmt_encoder_l12 final``): setup +0.322 ns at slow and hold
+0.070 ns at fast on the extraction, mean ``clk`` insertion 2.773 ns at
slow.

Not checked here: power, IR drop and the decks, which the sign-off run
covers.
