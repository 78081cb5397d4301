160 MHz grade: trial synthesis, placement and clock tree
========================================================

These runs took the 160 MHz grade ``dmt_encoder_f160`` from its first
synthesis at 6.25 ns through the clock tree, with ``make place
PART=dmt_encoder_f160`` and ``make cts PART=dmt_encoder_f160`` (8
threads) in release 1.3's outline and pins. Each was judged at placement
and after the tree, with the clocks, OCV, uncertainty, scan flops and clock
gates in, and with the layout picture and the congestion map read. The
worst paths were sorted by class with a throw-away script, not committed,
that names each path by its end points.

Cell count and area
-------------------

Synthesis at 6.25 ns gave 24,500 cells of logic after the floorplan's
buffer removal, against 24,464 for release 1.2's RTL at 7.142 ns, and
477,592 um2 of flops, clock gates and gates against 477,089. At placement:

================================================  ==========  ==========
Kind (um2)                                        Grade       Release 1.2
================================================  ==========  ==========
Synthesized logic, scan flops included            477,592     477,089
Scan-only cells                                   6,109       6,058
Tie cells                                         5,494       5,320
Frozen netlist in all                             489,195     488,467
Spare cells                                       13,329      11,685
Repair and port buffers at placement              24,914      23,025
Placed cells                                      527,437     523,177
Utilization, frozen netlist and macros            53.1%       53.1%
Utilization, placed cells and macros              55.3%       55.1%
================================================  ==========  ==========

The release 1.2 column is that release's own placement, rebuilt by ``make
release-1.2``. Release 1.3's freeze netlist filled 53% by the first count,
which is the count that the 54% target was set with. The grade adds no
logic, so no area had to be recovered. The spare clusters grow because
their reach shrinks with the period.

What the tools said
-------------------

The first placement stopped in the spare step::

    Spares: farthest logic cell 197 um from its nearest cluster (u_order.u_sram_3753 at 1170.0, 933.8)
    Error: global_place.tcl, 78 spares: u_order.u_sram_3753 at 1170.0, 933.8 lies farther than 196 um from every cluster

The second (column at 0.33) stopped on a spare flop's clock::

    Spares: farthest register 229 um from a spare flop of its clock (u_control.cfg_apply_toggle$_DFF_PN0_ on fabric_clk)

The first clock tree stopped in the post-tree hook, since the functional
constraints kept the period in a local variable of the procedure that
sources them::

    Error: cts.tcl, 90 can't read "period": no such variable

Diagnosis and fixes
-------------------

* The reach of a spare gate is an eighth of the period, 196 um at 6.25 ns
  against 233 um. The cluster grid is now laid at 95% of the reach, because
  a cluster moved off the order table's corner left a tie cell 1 um out of
  reach. Any cluster with a ``fabric_clk`` register within the reach takes
  a spare flop on each clock.
* The first placement's worst endpoints were recovery checks on the
  compute reset's tree, -0.517 ns at ``u_port.pc_tone`` [5], through eight
  single-drive buffers from the fanout repair. Setup is now repaired at
  placement with no margin (``flow/post_resize.tcl``), which left the
  reset tree at +0.553 ns.
* ``period_share`` in ``constraints/func.sdc`` reads the period from a
  global variable.
* After the tree, the repair strung chains of up to 20 single-load
  ``rebuffer`` cells (``sg13g2_buf_1``) on paths between the control band
  and the lanes: 368 rebuffer cells, 199 of them driving another, against
  52 and 9 at 7.142 ns. ``u_control.cfg_valid`` to lane 2's
  ``restarting`` read -0.118 ns and ``u_tracker.fresh`` to
  ``s_axil_rdata`` [24] -0.067 ns, each with about 2 ns of chain. The 246
  chained cells are now removed and the repair run again by sizing alone.

Results
-------

Worst setup slack by class at the slow corner (ns). Placement is timed with
ideal clocks, the tree with propagated clocks and placement parasitics.

=====================  ===========  ===========  ===========  ===========
Class                  Placement 1  Placement 2  Tree, first  Tree, final
=====================  ===========  ===========  ===========  ===========
Bank and order read    +0.168       +0.168       +0.736       +0.736
``pc_ready``           +0.265       -0.210       +0.181       +0.234
Precoder outputs       +1.033       +0.784       +0.104       +0.104
Multiply and round     +0.219       +0.489       +0.029       +0.029
Trellis state          +2.291       +2.176       +1.925       +1.925
Bit extractor          +0.014       +0.273       -0.118       -0.062
QAM mapper             +1.804       +1.685       +1.092       +1.092
Read side              +0.611       +0.885       +0.449       +0.506
Lane control           +0.374       +0.338       +0.077       +0.396
Control                +0.506       +0.500       -0.067       +0.479
Framer streams         +0.732       +0.656       +0.195       +0.317
Reset recovery         -0.517       +0.553       +0.322       +0.556
=====================  ===========  ===========  ===========  ===========

Placement 1 had the column at 0.3 of the width, placement 2 at 0.33 with
the setup repair at placement. ``pc_ready`` reads low at placement because
its capture flop is timed with an ideal clock, while on the early branch
it is clocked 0.5 to 1.1 ns after the pin. After the tree the worst path,
-0.062 ns, runs from ``u_control.cfg_valid`` (``fabric_clk``, behind the
apply gate and its delay cell, clocked at 3.45 ns) to lane 3's payload gate
enable (clocked at 1.81 ns), 15 gates through the pending configuration's
checks. The routed repair sizes gates only.

Clock tree at the slow corner: ``clk`` mean 3.138 ns (0.477 to 3.771),
``fabric_clk`` mean 3.172 ns, the early branch 0.477 to 1.090 ns for 179
registers (output register and stall flop), the macro clock pins 2.53 to
2.58 ns. Global route at placement had no overflow, Metal2 at 44% and
Metal3 at 43% of capacity. ``check_floorplan`` passed on both placements.

Not run here: routing, extraction and sign-off, which follow in the next
run.
