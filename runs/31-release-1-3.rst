Release 1.3, signed off
=======================

This run is ```make signoff``` of commit 0b480c4 from a clean checkout and an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It rebuilt release 1.2 from commit dac5c69, held its GDS
to run 28's digest, checked the patch against the rebuilt netlist,
synthesized the release 1.3 RTL from ``eco/release_1_3.patch``, connected
the spares that ``eco/meco_connections.tcl`` names and routed the changed
nets (``flow/meco.tcl``), and signed off the result with
``signoff/dmt_encoder_meco.toml``. It gave SIGNOFF PASS with ``frozen``
among the 30 checks passed, and every project check passed.
``signoff run signoff/dmt_encoder_meco.toml --release`` on the same build
gave SIGNOFF PASS with 31 checks passed, ``record`` among them.

What the tools said
-------------------

::

    check-base-1.2: GDS digest equals release 1.2's
    check-meco-connections: eco/meco_connections.tcl matches release 1.2's netlist
    meco: 12 spares used, 33 nets to route again
    meco: non-default rule lifted from 6 untouched nets while routing
    [INFO DRT-0199]   Number of violations = 0.
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  frozen       11 of 11 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 267 s
    PASS  rtl          6 of 6 items passed, 294 s
    PASS  drc          3 of 3 items passed, 1026 s
    SIGNOFF PASS dmt_encoder-meco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compared the result with the rebuilt release 1.2 database and
kept the base layers, the placement, the clock tree (cells, places and
sinks), the ports, pins, pin order and outline, and TopVia1, TopMetal1,
TopVia2 and TopMetal2. Its figures: 0 cells added, removed, resized or
moved, 33 nets rerouted. ``equiv`` proved the patched netlist against the
synthesis of the release 1.3 RTL, ``rtl`` against the RTL itself, and
``gatesim`` ran the bench, the new tests included, on the patched netlist.

The patch
---------

=======================================  ================================================
Item                                     Release 1.3
=======================================  ================================================
Spares used, of those available          12 of 770: scan flop 2 of 70, clock gate 2 of
                                         35, NAND2 2 of 70, AOI22 2 of 35, inverter 2 of
                                         70, AOI21 1 of 35, NOR2 1 of 70
Existing cells re-pinned                 4: the NAND2B ahead of ``BLOCKS_SENT``'s gate,
                                         the D pins of ``irq`` and read data bit 13, and
                                         the gate that reads ``REVISION`` bit 0
Cells added, removed, moved, resized     0, 0, 0, 0
Nets rerouted                            33
Dead gates                               none; the tie-low of ``REVISION`` bit 0 is left
                                         driving nothing, as every unused revision tie is
=======================================  ================================================

The masks that changed were counted by a second run of sign-off's
``frozen`` on this build with every routing and via layer listed (a
configuration outside the repository, for this count only). Each figure is
the number of nets whose shapes on that layer differ from release 1.2:

=========  ===================  =========  ===================
Layer      Nets changed         Layer      Nets changed
=========  ===================  =========  ===================
Metal1     17                   Via1       17
Metal2     33                   Via2       32
Metal3     32                   Via3       10
Metal4     10                   Via4       7
Metal5     7                    TopVia1    0
TopMetal1  0                    TopVia2    0
TopMetal2  0
=========  ===================  =========  ===================

The aim of changing Metal1 to Metal3 and Via1 to Via2 only was not met.
The count of a taken block swaps the two inputs of the gate that feeds
``BLOCKS_SENT``'s clock gate, and both of its nets had Metal4 and Metal5
wiring in release 1.2, which goes with their old routes; run 29 gives the
trials that held the new wires below Metal4 and still changed those masks.

Results
-------

==========================================  ==================  ==================
Figure                                      Run 28 (1.2)        Run 31 (1.3)
==========================================  ==================  ==================
Setup WNS, slow / typical / fast            +0.369 / +1.085     +0.369 / +1.084
                                            / +1.492 ns         / +1.492 ns
Hold WNS, slow / typical / fast             +0.223 / +0.150     +0.223 / +0.150
                                            / +0.077 ns         / +0.077 ns
Worst setup through the patch, slow         none                +2.496 ns, into read
                                                                data bit 13
Worst hold through the patch, fast          none                +0.248 ns, into read
                                                                data bit 13
Port-register skew at slow                  0.225 ns            0.222 ns
Static IR drop, worst rail                  0.047%              0.047%
Standard-cell power, idle / quarter / full  2.677 / 14.259      2.692 / 14.274
                                                                / 39.646 mW
                                            / 39.629 mW
Idle / quarter, % of full load              6.8 / 36.0          6.8 / 36.0
Flops behind clock gates                    97.7%               97.7%
DRC, LVS                                    0, clean            0, clean
==========================================  ==================  ==================

The worst paths through the patch are those of ``make patch-paths`` on this
build. The setup path runs from the order table's capture register through
the read multiplexer and the spare NOR2 and NAND2 into read data bit 13 on
``fabric_clk``. The patch's own hold is least into the same register, at
the fast corner.

The other project checks passed as well: clock report, floorplan, model
known answers, scan flush through all eight chains, four-state reset check,
tie bounds, both Liberty views against flat timing, the chip feed and the
cell breakdown. The spare flops that release 1.3 uses stay in their chains,
and the gating share is unchanged at 97.7%, since each of them is still
behind its spare gate.

Not run: the kit's extra DRC rules, which sign-off leaves out for a release
of over 10,000 cells.

Correction (run 43): the extra DRC rules did run in this run's ``make signoff``
(862 KLayout rules, 0 markers, by the sign-off report in its build folder);
only the ``--release`` run left them out (590 rules).
