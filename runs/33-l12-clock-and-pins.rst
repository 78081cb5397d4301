12-line part: clock tree, output register and spares
====================================================

These runs started from the frozen placement of run 32 and were routed with
``make PART=dmt_encoder_l12 final`` in build folders of their own, each
taking one change, so that its effect could be read on its own. The last
of them took the faults that the review of the part's specification and
floorplan found (design review D3 to D6).

Clock tree
----------

The first routed trial had a mean ``clk`` insertion of 2.773 ns at the slow
corner, already below the 16-line part's 2.96 ns. Its deepest register, a
lane's stage register behind two clock gates, read 3.36 ns in the flow's
estimate after the tree was built::

     2    0.235    0.378    0.308    7.450 ^ clk (in)
     2    0.079    0.154    0.362    7.811 ^ clkbuf_0_clk/X (sg13g2_buf_4)
     ...
     1    0.043    0.281    0.334    9.991 ^ g_lane[1].u_lane.u_scale_x.u_sum_gate.u_cell/GCLK (sg13g2_slgcp_1)

The port drove 0.235 pF of wire from the north pin to the tree's root at
the centre of the sinks, which took 0.67 ns with a 0.38 ns edge at the
root. Two changes were tried:

* Clock nets on Metal4 and Metal5 (``set_routing_layers -clock``), with the
  flow's clock wire estimate at those layers' resistance. The routed mean
  did not move, because the buffers' load sets the delay, not the wires'
  resistance, and Metal2 and Metal3 usage rose. It was dropped.
* A ``sg13g2_buf_16`` at the pin driving the wire to the root
  (``clk_main_root``, ``flow/post_cts.tcl``). Pin and root then took
  0.56 ns, and the routed mean and maximum fell. It was kept.

==============================  ===========  ===========  ===========
Figure (routed, slow corner)    Trial        Metal4/5     Pin buffer
==============================  ===========  ===========  ===========
``clk`` insertion mean          2.773 ns     2.774 ns     2.730 ns
``clk`` insertion maximum       3.982 ns     3.939 ns     3.782 ns
Early branch                    0.56-1.16    0.54-1.14    0.35-0.94
Setup WNS, slow                 +0.322 ns    +0.289 ns    +0.218 ns
Hold WNS, fast                  +0.070 ns    +0.046 ns    +0.058 ns
==============================  ===========  ===========  ===========

Review fixes
------------

* Output register. The review found 67 of the output register's flops more
  than 50 um from the east edge and the stall register about 1 mm from
  ``pc_ready``. ``flow/port_place.tcl`` now sets each down beside its pin
  after global placement. Fixed in place, the stall register stopped
  detailed placement once repair had sized it up at the row's end::

      [WARNING DPL-0004] Placed in rows check failed (1).
       u_port.stall$_DFF_PN0_

  so these flops stay movable and the detailed placer moves them by a few
  sites.
* A placement region around the read side's registers was tried to keep
  the tone register east of the column. Global and detailed placement kept
  every cell outside the region's group out of it, and the read side's
  logic has no unit name after flat synthesis: the cells east of the column
  fell from 4,872 to 126, and 12 port buffers found no site::

      [ERROR DPL-0036] Detailed placement failed.

  The region was dropped.
* Spares. Every north-band cluster's flops were on ``fabric_clk``. Each
  north cluster now has one flop on each clock behind a gate of its own,
  and the spare step fails unless every register has a spare flop of its
  own clock within the reach. With the clock chosen by majority first,
  every north cluster went to ``clk`` and the new check failed, as it
  should::

      Spares: farthest register inf um from a spare flop of its clock (u_control.ar_address\[0\]$_DFF_PN0_ on fabric_clk)

  With both clocks in the band the farthest register is 206 um from a
  spare flop of its clock.
* Ties. Legalization moved one tie cell 11.3 um, to 100.1 um from its
  farthest load, which the placement check stopped at. Tie groups are now
  formed 20 um inside the bound; the farthest load is 90.9 um.

With these the placement read +0.211 ns of setup at slow, and the routed
layout +0.170 ns of setup at slow and +0.042 ns of hold at fast, with a
mean ``clk`` insertion of 2.774 ns and a maximum of 3.762 ns. The pin
buffer's gain in the mean did not hold once the output register stood at
its pins, which moved the early branch's sinks, but the maximum stayed 0.22
ns below the first trial's. The congestion map showed no overflow (Metal2
44.1%, Metal3 42.7%).
