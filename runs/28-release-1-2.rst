Release 1.2, signed off
=======================

This run is ``make signoff`` of commit dac5c69 from a clean checkout and an
empty build folder, in the project's usual place, so that sign-off compared
the locked limits. It holds the two changes of release 1.2: the
``REVISION`` register, each of whose bits comes from its own pair of tie
cells, and 35 clusters of spare cells. It also checks the tie nets' bounds on
the final database. It gave SIGNOFF PASS and every project check passed.
``signoff run --release`` on the same build also gave SIGNOFF PASS.

What the tools said
-------------------

::

    Revision ties: 16 pairs fixed beside their reading gates, farthest 3.9 um from the gate's global placement
    Spares: a spare NAND2 reaches 467 um of wire in 0.893 ns at slow, so every logic cell needs a cluster within 233 um
    Spares: 770 cells in 35 clusters, 11685 um2 (2.11% of 554,747 um2)
    Spares: farthest logic cell 221 um from its nearest cluster (place14776)
    ties: 701 tie cells after sharing (4551 removed, 0 added), 163 of them beside macro pin edges
    Gate trees: 219 gates, 60 nested, 1015 buffers, 154 delay cells
    eco: routed input: setup +0.369 ns, hold +0.105 ns, 0 slew, capacitance, fanout and antenna misses
    eco: targets met, no repair needed
    PASS  drc          3 of 3 items passed, 1154 s
    SIGNOFF PASS dmt_encoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    gating_share: 70 of 70 spare flip-flops behind their spare gates
    gating_share: 4635 of 4746 flip-flops behind clock gates, 97.7% (target at least 90%)
    check_ties: 875 tie cells, 6350 um2, largest fanout 8, longest distance 89.4 um
    power_loads: idle     6.8% of full load (at most 15%)
    power_loads: quarter  36.0% of full load (at most 40%)
    check_views: all 2304 arcs within 3.0 ps at slow
    check_views: all 2304 arcs within 3.0 ps at fast
    ae8df497d0f9f54c02ad0b1c51c67e7c1b1d39874b1861f3bcc8a1b4c4f21b80  .../eco/6_final.gds

``make signoff`` ended with status 0. The tie check on the final database
counts the spare clusters' own tie cells and the revision ties as well,
which is why it finds 875 tie cells where the flow's sharing left 701.

GDS digest
----------

Release 1.3 is built on this layout, so its GDS is recorded here. The
digest is a SHA-256 of ``6_final.gds`` of the flow variant ``eco`` with the
stream's dates set to zero (``scripts/gds_digest.py``):

``ae8df497d0f9f54c02ad0b1c51c67e7c1b1d39874b1861f3bcc8a1b4c4f21b80``

``eco/release_1_2.gds.sha256`` holds the same value, and a rebuild of the
base for release 1.3 must match it.

Results
-------

Timing and electrical figures are sign-off's; power is the bench's activity
on the repaired netlist at the typical corner (``scripts/power_loads.sh``).

==========================================  ==================  ==================
Figure                                      Run 26 (1.1)        Run 28 (1.2)
==========================================  ==================  ==================
Setup WNS, slow / typical / fast            +0.282 / +1.033     +0.369 / +1.085
                                            / +1.471 ns         / +1.492 ns
Hold WNS, slow / typical / fast             +0.137 / +0.083     +0.223 / +0.150
                                            / +0.046 ns         / +0.077 ns
Port-register skew at slow                  0.303 ns            0.225 ns
Clock slew at typical                       104.4 ps            110.1 ps
``clk`` insertion at slow, mean / max       2.925 / 3.717 ns    2.960 / 3.714 ns
``clk`` insertion at fast, mean / max       1.149 / 1.429 ns    1.156 / 1.448 ns
Static IR drop, worst rail                  0.051%              0.047%
Placed cells                                31,778              32,475
Standard-cell area                          554,747 um2         565,512 um2
Spare cells                                 none                770 (11,685 um2)
Tie cells (flow's count)                    705                 735
Hold delay cells                            1,195               1,130
Hold cells at macro inputs                  262                 184
Scan chain lengths                          584 or 585          593 or 594
Lock-up latches                             4                   3
Flops behind clock gates                    97.6%               97.7%
Standard-cell power, idle / quarter / full  2.509 / 14.074      2.677 / 14.259
                                            / 39.373 mW         / 39.629 mW
Idle / quarter, % of full load              6.4 / 35.7          6.8 / 36.0
Clock-tree power, idle / full               1.861 / 8.646 mW    2.033 / 8.978 mW
DRC, LVS                                    0, clean            0, clean
==========================================  ==================  ==================

The spare gates' clock pins add about 0.17 mW of clock power at idle and
0.33 mW at full load. Their gates stay closed in functional use, so the
spare flops themselves take none.

Not run: the kit's extra DRC rules, which sign-off leaves out for a release
of over 10,000 cells.
