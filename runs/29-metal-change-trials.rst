Release 1.3 change, trials and rehearsal
========================================

These are the trials of the metal-only change of release 1.3 on release
1.2's database (run 28), made in a working tree with ``make meco`` and
``flow/meco.tcl``, and a rehearsal of its sign-off
(``make signoff-checks VARIANT=meco`` with the release 1.3 configuration) on
the last of them. None was a clean build, so none signs anything off.

Routing held below Metal4
-------------------------

The first trials drew the new wires on Metal2 and Metal3 only, so that
Metal4 and above would keep release 1.2's masks.

- The global router's incremental mode kept the layer range that it started
  with, so a changed net still got a Metal4 guide, and the detailed router
  then stopped:

  ::

      [ERROR DRT-0155] Guide in net u_port.block_end uses layer Metal4 (8) that is
      outside the allowed routing range [Metal2 (4), Metal3 (6)] with via access on [Metal1 (2)].

- With guides drawn by the script over each changed net's pins on Metal2
  and Metal3, the detailed router ran, but still had 6 shorts on Metal2
  after 15 iterations and half an hour, and was stopped.
- Sign-off's ``frozen`` on an earlier converged trial showed that holding the
  new wires low does not hold the masks: ``u_port.block_end`` and
  ``u_port.block_end_seen``, which the change of ``BLOCKS_SENT`` must
  reconnect, had Metal4 and Metal5 wiring in release 1.2, and their old
  routes go with them.

  ::

      fail layer/Metal4: 5 changes: _00655_ (Via3_XY gone from 840.48 997.5), ...
      u_port.block_end (Via3_XY gone from 1356.96 763.56), u_port.block_end_seen (Via3_XY gone ...)

The change is therefore routed as the repair routes, by the global
router's incremental mode on Metal2 to Metal5, and the ``frozen`` table holds
the base layers, the placement, the clock tree, the pins and TopVia1 to
TopMetal2.

Non-default rules of the clock nets
-----------------------------------

On a routed database the detailed router judged the clock nets' wires by
their non-default spacing against the Metal1 rails of the fill that the flow
placed after routing, and moved two of them (``clknet_1_0_1_clk``,
``clknet_1_1_1_clk``). Sign-off, which holds those wires to the LEF's
spacing, finds nothing there. ``flow/meco.tcl`` lifts the rule of the
untouched nets while it routes and puts their wires back exactly
afterwards. Without the copy, the router wrote them again as tapered wires,
which ``frozen`` counts as new.

Patch changes found by timing and sign-off
------------------------------------------

==============================================  ===========================  ========================
Trial                                           Finding                      Fix
==============================================  ===========================  ========================
``cfg_pending`` taken at its register           setup at slow fell from      take the buffered copy
                                                +0.369 to +0.193 ns          nearest the cluster
                                                (``g_lane[3]`` FIFO gate)
``w_data[13]`` taken after its hold cell        slew at ``u_order`` ``A_DIN  take it at its register
                                                [45]`` 0.702 ns, at most
                                                0.595 (sign-off
                                                ``electrical``)
==============================================  ===========================  ========================

The rehearsal on the second trial passed every other check that it reached:
``equiv``, ``rtl``, ``gatesim`` (24 items, the bench on the patched
netlist), ``bench``, ``coverage``, ``crossings``, ``structure``, ``frozen``,
``slack``, ``power``, ``ir``, ``lvs`` and the rest, with setup +0.369 ns at
slow and hold +0.105 ns at fast. Its patch paths had 2.504 ns of setup at
slow and 0.248 ns of hold at fast at their worst. Run 30 is the clean build
with both fixes.
